route-03: clock tree and global route with the macro clock buffers
===================================================================

The flow of commit 5df1136 ran ``make`` to global routing (8 threads) from the
placement of place-06, on the RTL of commit e34e7c9. Against route-02 it
gives each macro a BUFx12f of its own fed one stage above the nearest
register-tree leaf (runs/cts-trial-01.rst), and global routing keeps more of
M2 and M3 free (adjustments 0.5 and 0.35 instead of the platform's 0.25).
Its purpose was to judge both changes before the next detailed route; no
detailed routing was run.

Clock tree
----------

=================================  ==============  ==============
figure (slow corner)               route-02        route-03
=================================  ==============  ==============
core_clk insertion, max            380.7 ps        295.4 ps
core_clk insertion, mean           278.5 ps        270.7 ps
core_clk skew                      149.8 ps        51.8 ps
setup WNS after the tree           -69.8 ps        -110.0 ps
setup TNS after the tree           -5,264 ps       -6,381 ps
hold buffers at the tree           6,976           6,144
=================================  ==============  ==============

Insertion and skew are the own clock-tree check on each run's clock-tree
database with placement-estimated parasitics. Insertion now meets the 300 ps
target; the skew is still over 30 ps, and what is left is the tree builder's
balance of the gated branches (41 ps without macros in cts-trial-01). The
hold buffers fell by only 12%, so most of them are not due to the macro
load: they sit on scan paths between flops of different branches, and a
chain order that follows the tree's leaves is the next thing to try.

The worse setup after the tree comes from the RTL and placement of place-06,
whose multiplier paths fail (runs/place-06.rst), not from the tree.

Global route
------------

=================================  ==============  ==============
figure                             route-02        route-03
=================================  ==============  ==============
overflow                           0               0
M2 demand (tracks)                 223,959         175,105
M3 demand                          236,275         239,413
M4 demand                          159,018         198,571
M5 demand                          41,763          67,913
wire length                        545,856 um      571,822 um
setup WNS before repair            -182.1 ps       -189.4 ps
setup WNS after repair             -112.3 ps       -69.5 ps
setup TNS after repair             -8,675 ps       -6,053 ps
failing endpoints after repair     607             47
=================================  ==============  ==============

After the bounded repair 47 endpoints fail, all of them in the multiplier,
at -69.5 ps (global-route estimate). The M2 demand fell by 22% for 5% more wire, with no overflow on any layer,
which is what the detailed router needs to start from. Whether its first
pass now ends with far fewer violations is not yet known.

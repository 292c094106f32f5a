route-05: cell padding against the M2 violations, stopped at global routing
===========================================================================

The fixes that route-04's detailed-routing table called for were tried on the
same synthesis and floorplan (RTL of commit 0e69968) at 8 threads: one free
site on each side of every cell in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``
of 1), with the global-route adjustments of M2 and M3 raised from 0.5 and 0.35
to 0.6 and 0.45. A second global route at 6 threads kept the padding and the
old adjustments.

Results
-------

================================  ================  ================
figure                            route-04          route-05
================================  ================  ================
placed setup WNS, slow corner     +10.0 ps          +7.2 ps
cells in a 10 um tile             55% to 78%        48% to 58%
skew after the tree, slow / fast  45.0 / 35.3 ps    37.6 / 31.3 ps
registers on port paths           within 26.8 ps    within 19.5 ps
setup after the tree step         met               -1.8 ps (TNS -4.7 ps)
hold buffers after the tree step  588 (0.71%)       512 (0.62%)
global route                      0 overflow after  overflow left after
                                  29 extra rounds   three rounds of 30
================================  ================  ================

With 0.6 and 0.45 the router derated M2 by 64.9% and M3 by 49.4% and could not
clear its overflow; it dropped the non-default rule of 23 clock nets and
started again twice. With the old adjustments the padded placement also kept
an overflow of one track in some 70 tiles after three rounds, near the
register files of context 0 at the north edge and in the channels above the
cache data macros. Both runs were stopped after 30 minutes.

The padding spreads the cells evenly (48% to 58% of each tile) but makes
every net longer, and the channels between the cache macros and the north
rows have no room to give. It was not kept: the flow stays at route-04's
settings, and the M2 violations are left to the detailed router's later
passes (route-06).

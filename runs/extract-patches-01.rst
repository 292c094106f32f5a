extract-patches-01: patch rectangles lost to extraction
=======================================================

Route-08's sign-off run counted 21,249 router-rule violations (13,445 of them
minimum area on M2) and 16,021 deck errors (14,954 V1.M2.EN.2), against
route-06's 1,981 and 49, although the closing stage's router had left 18.
The database written by the closing stage was compared with the router's
result that the stage had read, each written to DEF by OpenROAD 26Q2
(write_def):

==========================================  ===========  ===================
database                                    size of DEF  patch rectangles
==========================================  ===========  ===================
router's result (5_2_route_pre_eco.odb)     73.4 MB      116,023
closing stage's result (5_2_route.odb)      40.6 MB      9,847
==========================================  ===========  ===================

Only 199 of 61,924 nets had the same wiring in both. A net that the stage
had not rerouted (``_000000_``) kept its segments and vias, re-encoded as
connected paths, but lost its five patch rectangles, and the sign-off check
reported a minimum-area violation on M2 at one of them (21.609, 94.581 um).

Two sessions on the router's result, at 8 threads, separated the causes:

==================================================  =================
session                                             patch rectangles
==================================================  =================
wires held as special wires, 8 nets rerouted by     116,025
one router pass, wires released, write_def
extract_parasitics, write_def                       584
==================================================  =================

Holding and releasing the wires keeps them. extract_parasitics re-encodes
every wire in the session and drops the patches, and the closing stage had
extracted at its start, before it wrote its database. The stage now reads
parasitics that flow/route_eco_extract.tcl extracts in a session of its own,
and extracts again only after the database is written. B0's scripts read
parasitics from files, or extract after writing, for the same reason.

The two sessions are not part of the flow. Their scripts are not committed,
and a rerun of the closing stage with the change is recorded in route-09.

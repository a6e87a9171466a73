==========================================
R10: global route on the R08 tree
==========================================

R10 took the clock-tree database of R08 through the global-route script of commit bb1fe84
with the track adjustments of commit 560b925, two changes against R08. The track adjustments are 0.25 on every layer again,
as in R06, and each repair round legalizes only new and resized cells, with every other cell
locked (``eco_legalize``). It was run beside R11 to judge both changes before R11 reached
global routing, and its database is not used further.

.. table:: Global route of the R08 tree (SS setup, FF hold, flow SDC)

   ============================ ============ ============ ============ ============
   Step                         R08 WNS (ps) R10 WNS (ps) R08 hold     R10 hold
   ============================ ============ ============ ============ ============
   Before repair                -330.5       -161.2       -28.6        -53.4
   Repair 1                     +16.8        +10.6        +15.0        +10.0
   Rerouted 1                   not reached  -23.4        --           +7.5
   Repair 2                     --           +17.6        --           +10.0
   Rerouted 2, stage result     --           +17.2        --           +10.0
   ============================ ============ ============ ============ ============

With equal adjustments the router needed 11 overflow iterations (R08: 50) and its
parasitics read 169 ps better before repair (TNS -8.9 ns against -27.2 ns). Usage ended at
40% on M2 and 41% on M3, 29% overall, with 0 overflow::

   8_global_route_before_repair setup WNS  -161.2 ps  TNS    -8862.8 ps  hold WNS   -53.4 ps
   8_global_route_rerouted_2 setup WNS    17.2 ps  TNS        0.0 ps  hold WNS    10.0 ps

With the unchanged cells locked, the incremental reroute after each round ended in
minutes, and the stage took 53 minutes in all on 8 threads (R08 was stopped after 95
minutes in its first reroute). The first reroute still lost 34 ps on the repaired paths,
which the second round recovered. Detailed routing was not run on this database.

E1: timing ECO on the routed block (stopped)
============================================

Run E1 was a first try at repairing the last timing misses of run S2 on the
routed database of run R2: extraction with the kit's RC rules, the constraints
read with the tree flag, setup and hold repair inside an incremental global
route, legalization of the new and resized cells only, and detailed routing.
It was stopped before detailed routing, and the script was not kept in the
flow.

::

   in the ECO session:  hold WNS -76.4 ps (646 endpoints), setup WNS +62.9 ps
   sign-off (run S2):   hold WNS -4.7 ps at FF (4 endpoints), -2.7 ps at SS,
                        setup WNS -24.3 ps at SS (41 endpoints)
   after repair:        hold -9.0 ps, 4,381 cells left free to move
   incremental global route: GRT-0116, finished with congestion

The session's timing did not match sign-off's. One extraction was loaded for
both the slow and the fast corner, and the setup figure shows that the port
budgets or the parasitics were not those that sign-off reads. A repair from
those figures would have added hold buffers where sign-off sees none. The
incremental global route also lacked the routing-layer adjustments of the
global-route stage and found nets whose guides no longer covered their pins,
because the nets whose pins moved had kept their wires. The next round should
read one SPEF per corner (written from this session's own extraction), destroy
the wires of every changed net, repeat the layer adjustments and compare its
starting slack with sign-off's before repairing anything.

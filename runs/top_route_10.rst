top_route_10: the hold ECO again on run top_route_9's routed database, with the clock nets' wires kept
=====================================================================================================

The hold stage of run top_route_9 ran again from the same ECO database with commit 9fb6d09's
insertion session, which keeps the wires of every clock net that the ECO does not touch
(``make top-gds``; the stages before the hold ECO were those of run top_route_9, the tree stage
of commit 60174af was not run). Then finish and GDS, and sign-off's timing, clock and
electrical checks with a folder of their own
(``signoff run signoff/cleburne_arf.toml --only parasitics,corners,slack,clocks,electrical``).

Routing with the clock wires kept converged in both passes::

   pass 1: 8065, 1216, 946, 10, 2, 2, 0 violations ("wires of 36556 nets removed, 1267 clock nets kept")
   pass 2: 8001, 916, 678, 6, 1, 1, 0 violations

The final report read setup -4.9 ps (TNS -72.9 ps) and hold -0.4 ps, where run top_route_9's
read -6.9 ps (TNS -196.8 ps) and +1.8 ps. Sign-off::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        27 of 30 items passed
           fail setup/func/SS: -0.004641 ns (at least 0), tc7_wr_data[12] to u_partition7/tc_wr_data[12]; 41 of 16195 endpoints miss, by 0.06387 ns in all
           fail hold/func/FF: -0.001906 ns (at least 0), tc4_wr_data[11] to u_partition4/tc_wr_data[11]; 11 of 16184 endpoints miss, by 0.007105 ns in all
           fail hold/shift/FF: -0.00408 ns (at least 0), tc4_wr_data[11] to u_partition4/tc_wr_data[11]; 69 of 16131 endpoints miss, by 0.05796 ns in all
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 119.85 ps (at most 60), u_crossbar.gen_column[0].u_column.north_wait[0]$_SDFF_PN0_/CLK; 1 of 6339 pins over

Keeping the clock wires cut the setup misses from 285 endpoints and -9.5 ps to 41 and -4.6
ps, and left the hold misses on partition 4's inputs slightly worse (func -1.9 ps and shift
-4.1 ps at FF, against +1.8 and -2.0). The clock slew miss is the tree's, unchanged.

On ``tc7_wr_data[12]`` the second pass chose the buffer before the pin in RVT and read setup
+1.5 ps and hold +3.6 ps; sign-off reads -4.6 ps. The choice session loads SS, TT and FF
together, and a scratch session of that kind on run top_route_9's final database read the
port budget's reference register (``stored_word[92]`` of the transposer) 2.6 ps earlier at SS
than a session with SS alone, which is how sign-off times each corner (635.9 against 638.5 ps
of clock path): the remaining gap is not accounted for, and was not looked at further in
this run. Partition 4's ``tc_wr_data[11]`` took an LVT ``HB1xp67`` in the second pass, chosen
at hold -0.3 ps and setup +3.6 ps: its window does not hold both margins.

Not run on this database: the rest of sign-off (drc, lvs, IR, power and the others), the own
checks and the hand-off views. The databases of run top_route_9 were overwritten by this run.

.. image:: top_route_10.png

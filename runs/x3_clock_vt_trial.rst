X3: the remaining SLVT clock buffers on release 2.0
===================================================

Build R14's recovery took 410 of the clock tree's 422 SLVT BUFx16f and
BUFx12f to LVT (record R14). Run X3 measures what the rest of the clock
tree's SLVT buffers would add, as an upper bound for a further step, before
any of it is built into the flow.

``make clock-vt-trial CLOCK_TRIAL_SWAP=all`` (``scripts/clock_vt_trial.tcl``,
the script of record X2) at commit abb0bae read R14's final database with its
SS SPEF, at SS and FF in one session, swapped every SLVT buffer on a clock
net to LVT in place, and read cell power at SS with the activity of
breakdown B3's idle window and whole ``workload`` run. The clock gates kept
their masters. ``scripts/check_clock.py`` then read the swapped database.
No repair ran after the swap.

.. code-block:: text

   before setup SS 12.8 hold SS 26.9 hold FF 6.8
   before idle_window cells 3.565 mW
   before workload_run cells 26.755 mW
   swapped 575 clock cells: BUFx6f_ASAP7_75t_SL 18 BUFx2_ASAP7_75t_SL 189 BUFx8_ASAP7_75t_SL 356 BUFx16f_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL 4
   after setup SS 3.4 hold SS 6.1 hold FF 5.6
   after idle_window cells 3.323 mW
   after workload_run cells 26.236 mW

The clock check on the swapped database: ``core_clk`` skew 58.4 ps and mean
insertion 319.0 ps, ``fabric_clk`` 45.4 and 212.6 ps, every register group
under 350 ps, and three SRAM leads over 80 ps (82.3, 80.7 and 84.2 ps).

The session's own figures before the swap (26.755 and 3.565 mW) differ a
little from sign-off S24's 26.802 mW and the idle check's 3.524 mW (P20),
since this session has two corners loaded and reads the breakdown's SAIF.

All 575 buffers would take 0.52 mW from the cell power and 0.24 mW from the
idle window, at the cost of 9.4 ps of setup and 1.2 ps of hold at FF, both
below the release's margins, and of three SRAM leads. Even whole, this would
leave the cell power near 26.3 mW against the goal of 25.0, and the idle
ratio near 11.2% (3.32 against about 29.7 mW) against the target of 10%. A
guarded step, which gives back the buffers above failing paths as R14's
recovery does, would keep less. It is not built into the flow.

V2: surviving mutants of release 2.0
====================================

Sign-off's function checks were run on the release 2.0 RTL (``rtl/`` as of
commit 0569ff2, with the register clock gates, the SRAM enables and the lane
operand isolation) with
``signoff run signoff/plumbago_eq.toml --only lock,design,bench,coverage,mutants -j 4``.
All five checks passed in 11 min 51 s of wall time. The items took 230 s
(bench), 234 s (coverage) and 708 s (mutants), partly side by side.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coverage, lines
     - 98.9% (1,366 of 1,381), at least 90%
   * - coverage, branches
     - 97.4% (488 of 501), at least 90%
   * - mutants, all modules
     - 27 of 30 caught (90%), at least 85%
   * - mutants, control logic
     - 18 of 20 caught (90%), at least 70%

Sign-off itself proved three drawn mutants equal (28, 102 and 110) and set one
aside by its rule on macro address bits (14, an address bit of a prior macro
inverted at every access). Five survived::

   survivor 0 (all): rtl/eq_llr_if.sv:396: bit 7 of 'term[0] + term[1]' stuck at 1 in 'term[0] + term[1] + term[2]', in the logic of llr_if.part_low
   survivor 6 (all): rtl/eq_pkg.sv:208: bit 0 of 'a ^ b ^ c' stuck at 1 in 'a ^ b', in the logic of llr_if.mapper.variance.spread_high_5
   survivor 18 (all): rtl/eq_soft_mapper.sv:115: bit 0 of '12'sd640 + (12'(soft_1[dim]) <<< 2)' inverted in '14'sd2048 + (14'(level) <<< 3) + 14'(square_1)', in the logic of llr_if.mapper.square_2_2
   survivor 94 (control): rtl/plumbago_eq.sv:399: core_rst inverted in 'engine_busy | core_rst', in the logic of engine_enable
   survivor 97 (control): rtl/eq_ahb_regs.sv:257: bit 1 of the value after 'end else if (address_open) begin' inverted in 'if (rst) begin', in the logic of regs.wait_count

Each survivor was read in sign-off's mutated netlist to find the cell that it
changes, and written back into a copy of the RTL file under
``tests/faults/mutants/NUMBER/``. Four change no output of their module, and
each is now proved so. Mutant 94 changes only the engine's clock gates, and
two project checks refuse it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - change in the RTL copy
     - why no output changes, and how it is shown
   * - 0
     - ``llr_if.part_low`` loads ``((term[0] + term[1]) | 128) + term[2]``
     - The terms are shifted copies of the triple, and the normalized
       variance reads bits 16 to 34 of the product only. No triple and
       modulation carries the added 128 into bit 16. Proved at every output
       of ``eq_llr_if`` (``make prove-mutant-0``).
   * - 6
     - bit 0 of ``a ^ b`` stuck at 1 in the first 3:2 compressor of the high
       rows of dim 3 of the write-side mapper
     - Every high row and every partial sum of them is zero in bits 0 to 11,
       so the stuck bit reaches ``spread_high_5`` bit 0 alone, whichever
       compressor holds it. The variance step subtracts it from
       ``128 q + 127``, whose low bits absorb it because ``q`` is always a
       multiple of 4. Proved at every output of ``eq_soft_mapper`` with two
       streams a cycle (``make prove-mutant-6``).
   * - 18
     - bit 0 of ``square_1`` inverted in the sum of ``square_2_2``, dim 0 of
       the write-side mapper
     - ``square_1`` is a multiple of 4, so the inverted bit adds 1 with no
       carry. It travels as bit 0 of ``square_3``, ``square_4`` and
       ``square_5``, and the variance step replaces bit 0 of ``square_5``
       with a constant. Proved as for 6 (``make prove-mutant-18``).
   * - 97
     - every next value of ``regs.wait_count`` outside reset has bit 1
       inverted, the hold as well
     - In a command the count runs 2, 1, 0, 3, 6, 5, 4, 7 and so on, which
       equals the design's count on every odd step. The time-out compares
       with 63, so it rises on the same cycle. Outside a command the count
       is not read, and every command starts from the address phase, which
       loads it. Proved at every output of ``eq_ahb_regs``
       (``make prove-mutant-97``).
   * - 94
     - ``engine_enable = engine_busy | ~core_rst``
     - The engine's unit gates stay open while idle and closed during a core
       reset. The units are empty when the engine goes idle, so no output
       changes. ``tests/faults/engine_gate/plumbago_eq.sv`` is this change.
       The four-state reset check refuses it (``make
       check-reset-x-gate-bad``), and so does the gate-activity check
       (``make mutant-94-activity``).

The proof
---------

``scripts/prove_mutant.py`` elaborates the named module twice with Yosys and
``read_slang``, once from ``rtl/`` and once with the mutated file in place of
its namesake. The macros are cut out, so that their read data are inputs that
both sides share and their pins are outputs that are compared. The clock gate
cell is read as the latch and AND gate of the kit's cell
(``tests/mutants/clock_gate_model.v``), and ``clk2fflogic`` turns every flop
and latch into logic of one global step, with the clock a free input. The
miter compares every output. Every flop starts at zero on both sides, with the
reset inputs free, as in sign-off's own proof. ABC's ``dprove`` then proves
the miter's output constant, with the rest of a 900 s limit for its PDR stage.
A counterexample fails the proof, and so does a time-out or any other verdict.

Each proof has a near miss under ``tests/faults/mutants/NUMBER_unequal/``: the
same change one bit away (bit 16 of ``part_low``, bit 7 of the high sum, bit 1
of ``square_1``, bit 0 of the count). Some output shows each of them, and
``make prove-mutant-unequal-NUMBER`` requires the proof to fail with a
counterexample::

   prove_mutant: abc: Networks are equivalent.  Time =   133.69 sec
   prove_mutant: PASS every output of eq_ahb_regs is equal with the mutant, from a start of zeros (137 s)
   prove_mutant: abc: Output 0 of miter "build/mutants/97_unequal/miter" was asserted in frame 63.
   prove_mutant: FAIL an output of eq_ahb_regs differs with the mutant (113 s)

The gate-activity check names the 11 gates that mutant 94 holds open in the
idle window (``combine.combine_gate``, ``demapper.demapper_gate``,
``read_mapper.mapper_gate`` and the eight lane gates)::

   check_gate_activity: FAIL combine.combine_gate opens in 3296 cycles of the idle window and is not named in the specification

Times
-----

``make -j 4 mutants`` runs every target below and took 2 min 49 s of wall time
(the gate-activity target was added later and ran alone). The times are from
that run, on a machine shared with a full build.

.. list-table::
   :header-rows: 1

   * - target
     - module
     - miter
     - result
     - time
   * - ``prove-mutant-0``
     - ``eq_llr_if``
     - 870 output bits, 8,229 flops
     - equal
     - 34 s
   * - ``prove-mutant-6``
     - ``eq_soft_mapper``
     - 131 output bits, 4,205 flops
     - equal
     - 27 s
   * - ``prove-mutant-18``
     - ``eq_soft_mapper``
     - 131 output bits, 4,205 flops
     - equal
     - 24 s
   * - ``prove-mutant-97``
     - ``eq_ahb_regs``
     - 398 output bits, 2,037 flops
     - equal
     - 137 s
   * - ``prove-mutant-unequal-0``, ``-6``, ``-18``
     - as above
     -
     - refused
     - 33, 29 and 29 s
   * - ``prove-mutant-unequal-97``
     - ``eq_ahb_regs``
     -
     - refused, frame 63
     - 113 s
   * - ``check-reset-x-gate-bad``
     - ``plumbago_eq``
     -
     - refused, 410 gate samples
     - 4 s
   * - ``mutant-94-activity``
     - ``plumbago_eq``
     -
     - refused, 11 gates
     - 104 s

What the proofs leave open
--------------------------

The RTL copies are read from sign-off's mutated netlist, not generated by
sign-off, and a later draw may number the mutants differently. For mutant 6
the netlist names the cell but not its place in the chain of compressors, and
the copy puts it in the first. The argument of the table, not a proof, covers
the other places. The proofs start from zero in every flop. Sign-off's mutant
figures count none of these targets, because they are not benches of the
sign-off. No target here was added to CI.

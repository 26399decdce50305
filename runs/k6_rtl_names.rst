K6: register names of the RTL comparison on release 2.0
=======================================================

In run S20 sign-off's ``rtl`` check failed on build R10: 11 registers
differed from the RTL (``read_mapper.gain_3[1]`` bits 0 to 10) and 14 had no
partner (``read_mapper.operand_4`` bits 16 to 27, ``combine.operand_load[0]``,
``combine.row_valid``), while ``equiv`` and ``gatesim`` passed on the same
netlist.

Cause
-----

Two steps of Yosys's ``memory`` pass, which ``synth`` runs on every register
array, gave flops names or places that the RTL does not have.

- ``opt_mem_widen`` widened 13 arrays (R10's synthesis log: "Widening base
  width of memory read_mapper.gain_3 ... by factor 2", ``combine.control`` by
  8). ``read_mapper.gain_3`` has four elements of 12 bits; the netlist named
  its flops as two words of 24 bits, so the flop ``gain_3[1][0]`` held element
  2 (its D input reads ``gain_1_2[2][0]``) and the check paired it by name with
  element 1. ``combine.control[1..6][6]`` came out as ``control[0][27]``,
  ``[48]``, ... ``[132]``. The other widened arrays were paired by behaviour.
  The registers that read the mispaired ones (``operand_4`` of the same
  dimension, ``row_valid``) were then reported too.
- ``memory_dff`` merged flops into the read ports of lookup tables that
  ``memory_bmux2rom`` had made of case tables. A trial without widening still
  reported ``combine.operand_load[0]`` as unmatched, and its netlist held two
  unnamed flops, ``_147351_`` and ``_147352_``, whose D inputs are functions of
  ``sequencer.next_step``.

Fix
---

``flow/synth.tcl`` runs the coarse steps of ``synth -flatten -nofsm`` itself,
with ``memory -nomap -nowiden -nordff`` in place of ``memory -nomap``; the
fine steps are unchanged. Each trial netlist below was synthesized from the
release 2.0 RTL (unchanged since commit 8e433ca), written into an unplaced scratch
database by ``flow/floorplan.tcl``, and checked with ``signoff run --only rtl``
against a copy of the configuration whose ``files`` named the trial:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - rtl check
   * - R10 (``memory -nomap``)
     - 82,221
     - 25 registers differ or unmatched (S20, on the routed netlist)
   * - ``memory -nomap -nowiden``
     - 81,673
     - 1 register unmatched (``combine.operand_load[0]``), 375 s
   * - ``memory -nomap -nowiden -nordff`` (committed)
     - 81,237
     - every item passes: 11,145 of 11,146 registers proved, one
       (``llr_if.mapper.variance.halves.first_sum[17]``) on 64 random runs of
       20,000 cycles, 0 differences; 965 s
   * - ``memory -nomap -nowiden -norom -nordff``
     - 82,303
     - every item passes as above; 935 s

On the trial netlists the check also failed the pending row that lists the
rtl item, because nothing under it failed; that row goes once the routed
block passes. Both settings pass; the committed one lets the case tables
become ROMs, which the fine steps map to logic, and gives 1,066 cells fewer. The routed result is build R11's, in its sign-off run.

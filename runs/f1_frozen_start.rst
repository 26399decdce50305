F1: the frozen start of release 2.0
===================================

Release 2.0 keeps release 1.1's abstract, so sign-off's frozen check compares
the final layout's pins, pin order, outline and the M8, M9, V7 and V8 shapes
with ``signoff/plumbago_eq_start.def``. ``flow/write_frozen_start.py``
(``make frozen-start``) writes that file from R8d's final database. It removes
every standard cell, blockage and reserved-track obstruction and every grid
shape but the M8 and M9 shapes and the V7 and V8 vias, and leaves the signal
nets out of the file, so that it holds the die, the 1,030 rows, the 634 pins
and the two supply nets.

The first start held no component at all, and the frozen check refused it
before comparing anything:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 38 s
           error run: .../frozen/start.v holds no cell in plumbago_eq

The check reads a netlist from every start, even when it keeps only physical
items. The 14 SRAMs, whose placement the abstract keeps as well, were
therefore left in the start as its only components, and with them the check
passes on both final databases of release 1.1's build (run M1 at commit
4c4e79a):

.. list-table::
   :header-rows: 1

   * - final database
     - ``signoff run signoff/plumbago_eq.toml --only frozen``
   * - R8d (release 1.1)
     - PASS, 7 of 7 items (pins, pin_order, outline, layer/M8, layer/M9,
       layer/V7, layer/V8, 0 changes each)
   * - R7 (release 1.0.1)
     - PASS, 7 of 7 items, 0 changes each

Each run had the database linked as ``build/plumbago_eq/final.odb``, which was
removed afterwards. The start file of R7, written by the same script, equals
that of R8d but for its first line, so the two releases agree in die, rows,
pins and their order, and the grid on M8, M9, V7 and V8. Neither final DEF
has a signal wire or via on M8 or M9, nor any fill.

The file is 5.3 MB (5,315,040 bytes, 0.39 MB compressed). Its special nets are
5.1 MB of it, and nearly all of that is the rail via stacks: each of the
22,458 stacks contributes one V7 via, one V8 via and one M8 patch, about
67,000 lines. The other 6,068 M8 shapes (1,029 straps and 5,039 short pieces)
and the 85 M9 straps take about 6,200 lines. The file
reads back with OpenROAD's ``read_def`` after the kit's technology, cell and
macro LEFs (634 pins, 14 components, 2 special nets with 36,820 and 36,707
shapes, core 261.36 um by 174.96 um).

A full sign-off was not run on the start.

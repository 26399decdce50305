B2: power breakdown of release 2.0
==================================

Run B2 repeats breakdown B1 on release 2.0, build R10, so that each group
and unit can be set against release 1.1. It ran ``make register-loads`` and
``make power-breakdown`` at commit 44ab685 (the breakdown scripts are unchanged since) on R10's final database and SS
SPEF, with S20's per-instance power (``BREAKDOWN_SIGNOFF`` and
``BREAKDOWN_SIGNOFF_REPORT`` pointing at S20's folder) and the locked
testbench. The breakdown wrote its own netlist from the final database. Its
group sums agree with every power report, and its whole-run cell power is
S20's 26.902 mW. The four simulations took 8 s, 86 s, 608 s and 715 s after
a bench build of 325 s.

Groups
------

Cell power in mW at SS, release 1.1 (B1, S18) against release 2.0 (B2, S20):

=============  ==============  ==============  ===========  ===========  ===========  ===========
group          whole run 1.1   whole run 2.0   load 1.1     load 2.0     idle 1.1     idle 2.0
=============  ==============  ==============  ===========  ===========  ===========  ===========
clock network  5.884           5.537           6.228        5.874        2.178        1.986
registers      10.236          8.265           11.731       9.489        1.739        1.052
combinational  15.484          13.101          17.531       14.878       1.183        0.589
cells          31.604          26.902          35.490       30.240       5.100        3.627
=============  ==============  ==============  ===========  ===========  ===========  ===========

"Load" and "idle" are the idle check's windows of the ``workload`` and
``idle`` runs. Cell leakage over the whole run fell from 0.987 to 0.807 mW,
and SLVT cells still give 0.634 mW of it. The register group lost 2.0 mW to
the clock gates, and the combinational group 2.4 mW, mostly in the lanes,
where the operand and coefficient registers now hold while their product is
discarded and the hold multiplexers are gone.

Units
-----

=================  ==============  ==============  ===========  ===========  ===========  ===========
unit               whole run 1.1   whole run 2.0   load 1.1     load 2.0     idle 1.1     idle 2.0
=================  ==============  ==============  ===========  ===========  ===========  ===========
lanes              15.132          13.013          17.359       14.949       0.211        0.116
combine            4.132           3.303           4.763        3.791        0.189        0.082
soft mappers       1.971           1.771           2.193        1.985        0.487        0.296
demapper           1.784           1.542           2.054        1.776        0.090        0.049
sequencer          0.430           0.344           0.452        0.362        0.421        0.323
sample interface   0.237           0.071           0.247        0.074        0.206        0.037
LLR interface      1.154           0.898           1.239        0.959        0.845        0.667
AHB register file  0.257           0.028           0.264        0.023        0.268        0.023
core configuration 0.191           0.034           0.199        0.035        0.195        0.034
clock tree         5.884           5.537           6.228        5.874        2.178        1.986
other              0.432           0.362           0.492        0.412        0.011        0.012
=================  ==============  ==============  ===========  ===========  ===========  ===========

What remains
------------

The lanes still take 13.0 of the 26.9 mW, 8.4 mW of it in their
combinational logic, which switches on every product that the workload
keeps. The cell power goal of 25.0 mW would need another 1.9 mW, and no step
of release 2.0 acts on that logic. At idle, the clock tree (1.99 mW) and the
ungated registers of the LLR interface (0.63 mW) and the sequencer (0.32 mW)
keep the idle window at 3.63 mW, where the 10% target allows about 3.0 mW.

The gate table of ``build/breakdown/tables.rst`` (not kept) gives every
gate's open share in each span. In the idle window every gate reads 0.00%
open, as the gate-activity check of record A1 requires, except
``llr_if.input_gate``.

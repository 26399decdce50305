B3: power breakdown of release 2.0, build R14
=============================================

Run B3 repeats breakdowns B1 (release 1.1) and B2 (build R10) on build R14,
the release 2.0 build. It ran ``make register-loads`` and ``make
power-breakdown`` at commit 7a6bc70 (the breakdown scripts are unchanged
since B2) on R14's final database and SS SPEF, with sign-off S24's
per-instance power (``BREAKDOWN_SIGNOFF=build/signoff_full/power/instances.tsv``,
``BREAKDOWN_SIGNOFF_REPORT=build/signoff_full/report.json``) and the locked
testbench. The breakdown wrote its own netlist from the final database. Its
group sums agree with every power report ("every group sum agrees with its
power report"), and its sign-off column is S24's 26.802 mW. The register
loads took 5 min 41 s and the breakdown 23 min 22 s, beside the project
checks P20.

Groups
------

Cell power in mW at SS, release 1.1 (B1, S18), build R10 (B2, S20) and
release 2.0 as built (B3, R14, S24):

=============  =============  =============  =============  ========  ========  ========  ========  ========  ========
group          whole run 1.1  whole run R10  whole run R14  load 1.1  load R10  load R14  idle 1.1  idle R10  idle R14
=============  =============  =============  =============  ========  ========  ========  ========  ========  ========
clock network  5.884          5.537          4.900          6.228     5.874     5.246     2.178     1.986     1.669
registers      10.236         8.265          8.205          11.731    9.489     9.421     1.739     1.052     1.050
combinational  15.484         13.101         13.697         17.531    14.878    15.533    1.183     0.589     0.805
cells          31.604         26.902         26.802         35.490    30.240    30.199    5.100     3.627     3.524
=============  =============  =============  =============  ========  ========  ========  ========  ========  ========

"Whole run" is sign-off's figure over the ``workload`` run; "load" and
"idle" are the idle check's windows of the ``workload`` and ``idle`` runs.
Against R10, R14's clock network is 0.64 mW lower under load and 0.32 mW
lower at idle, from the LVT clock buffers (record R14), and its
combinational logic 0.60 mW higher over the whole run: R14 carries build
R12's ECO, which added 813 cells and resized 2,661 where R10's added 76.
Its combinational leakage at idle reads 0.795 mW, against 0.550 mW under
load; the Liberty leakage depends on the pin states, and the states that an
idle block holds were not examined cell by cell.

Units
-----

=================  =============  =============  =============  ========  ========  ========  ========  ========  ========
unit               whole run 1.1  whole run R10  whole run R14  load 1.1  load R10  load R14  idle 1.1  idle R10  idle R14
=================  =============  =============  =============  ========  ========  ========  ========  ========  ========
lanes              15.132         13.013         13.320         17.359    14.949    15.298    0.211     0.116     0.145
combine            4.132          3.303          3.256          4.763     3.791     3.730     0.189     0.082     0.152
soft mappers       1.971          1.771          1.934          2.193     1.985     2.158     0.487     0.296     0.382
demapper           1.784          1.542          1.573          2.054     1.776     1.809     0.090     0.049     0.072
sequencer          0.430          0.344          0.349          0.452     0.362     0.368     0.421     0.323     0.323
sample interface   0.237          0.071          0.103          0.247     0.074     0.110     0.206     0.037     0.041
LLR interface      1.154          0.898          0.909          1.239     0.959     0.970     0.845     0.667     0.676
AHB register file  0.257          0.028          0.028          0.264     0.023     0.023     0.268     0.023     0.023
core configuration 0.191          0.034          0.040          0.199     0.035     0.042     0.195     0.034     0.034
clock tree         5.884          5.537          4.900          6.228     5.874     5.246     2.178     1.986     1.669
other              0.432          0.362          0.390          0.492     0.412     0.446     0.011     0.012     0.006
=================  =============  =============  =============  ========  ========  ========  ========  ========  ========

Leakage by flavour
------------------

Cell leakage in mW at SS over the whole run and in the idle window:

=======  ======  =========  ====
flavour  cells   whole run  idle
=======  ======  =========  ====
RVT      76,796  0.129      0.178
LVT      5,292   0.091      0.117
SLVT     6,545   0.543      0.762
=======  ======  =========  ====

Of the SLVT leakage in the idle window, the soft mappers hold 0.303 mW, the
clock tree 0.178 mW (the clock gates, the leaf and delay buffers, and the
twelve trunk buffers that stayed SLVT) and the
combine unit 0.115 mW.

What remains
------------

The lanes take 13.3 of the 26.8 mW, 8.7 mW of it in their combinational
logic, which switches on every product that the workload keeps. The cell
power goal of 25.0 mW would need another 1.8 mW, and no step of release 2.0
acts on that logic. In the idle window of 3.52 mW the clock tree takes 1.67
mW, the ungated registers of the LLR interface 0.63 mW (its 201 prior input
registers load whenever ``pri_ready`` is high, as the specification's idle
table states) and of the sequencer 0.31 mW, and SLVT leakage 0.76 mW; the 10%
target allows about 3.02 mW at R14's load.

The full tables, with each gate's open share and each SRAM's accesses, are
in ``build/breakdown/tables.rst`` (not kept), written by the command above.

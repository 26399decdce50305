P3: placement after the Booth products
======================================

Run P3 placed commit 0701206, whose synthesized netlist met timing with ideal
wires (+75 ps), with timing repair enabled in the placement stage. The
functional timing after placement was:

::

   WNS -165.4 ps, TNS -152.2 ns
   315 worst endpoints: llr_if.fifo_entry[*][*]
   ext_ready (450 ps outside) -> input buffer -> NOR2 -> OA21 -> AND3
     -> BUFx5 (fanout 28) -> BUFx5 (fanout 28) -> AND3 -> AOI21 -> fifo_entry D

Two causes showed. The extrinsic FIFO pushed a vector only when it did not
pass straight through to the output register, which put ``ext_ready`` into the
enable of every FIFO flop. And timing repair had reported 9,390 violating
endpoints: the flow leaves the scan inputs free so that the scan enable is
buffered, and with a 0 ps input delay on the core clock every shift path
counted as a functional miss, so repair spent its passes on them.

The FIFO now writes every vector at its write pointer and moves only the
pointer on a push, so ``ext_ready`` reaches only the output register's load
logic. Setup repair at placement and after the tree now runs with the scan
inputs held at 0 and releases them for hold repair (commit 24a63f3).
The bench passes unchanged. The next placement is run P4.

Plumbago-EQ specification
=========================

Plumbago-EQ is the iterative soft-interference-canceling MMSE equalizer of a
4x4 line-of-sight MIMO backhaul modem. It takes blocks of 256 received symbol
vectors from the front end and sends each block three times through one
datapath. Pass 0 is a linear MMSE filter. Passes 1 and 2 are turbo iterations,
in which the decoder's prior LLRs are turned into symbol means, the
interference that those means predict is subtracted, and a filter chosen for
the remaining uncertainty is applied. Every pass returns 6-bit extrinsic LLRs to
the decoder. The block is one flat level, ``plumbago_eq``, implemented on ASAP7
at 1.1 GHz.

The ports and registers are listed in the interface manual. This manual
defines the function, the arithmetic to the bit, the block flow, the memories,
the clocks and resets, the floorplan, the clock structure and the power grid.
The reference model in ``model/`` implements the arithmetic and the block flow
exactly as written here.

Parameters
----------

``LANES`` in package ``eq_pkg`` sets the number of complex multipliers. It
takes the values 7, 8 and 10, and the implemented value is given in the
sizing record of ``runs/``.

.. list-table::
   :header-rows: 1

   * - LANES
     - cycles per vector
     - coefficient words
     - bank layout
   * - 7
     - 12 (5 rebuild, 7 filter)
     - 61
     - channel words shared by all sets
   * - 8
     - 10 (4 rebuild, 6 filter)
     - 52
     - channel words shared by all sets
   * - 10
     - 8 (80 slots packed)
     - 64
     - each set carries its own copy of the channel taps

Nine lanes would need the cycle count of eight, and six lanes would need 70
words, more than a bank holds, so neither is supported.

Number formats
--------------

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat(x, w)``
clamps ``x`` to the range of a ``w``-bit signed value, and ``satllr(x)`` clamps
it to -31 to +31.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - notes
   * - received sample ``y``
     - 12-bit I and 12-bit Q
     - antenna k in ``smp_data[24k+23:24k]``, I in the low 12 bits
   * - LLR
     - 6 bits, -32 to +31
     - positive means bit 0 is more likely, 0.25 per LSB
   * - stream LLR field
     - 8 LLRs, 48 bits
     - stream k in bits ``[48k+47:48k]``, LLR ``b`` in bits ``[6b+5:6b]`` of the field
   * - soft bit ``t``
     - 8 bits, -127 to +127
     - expectation of ``1-2b``, scaled by 128
   * - symbol mean ``m``
     - 14-bit I and Q
     - lane operand
   * - residual ``r``
     - 14-bit I and Q
     - lane operand
   * - lane coefficient ``c``
     - 12-bit I and Q
     - lane field of a coefficient word
   * - filter output ``z``
     - 16-bit I and Q
     - demapper input
   * - own-stream gain ``g``, edge gain ``ge``
     - 12 bits unsigned
     - 1.0 is 1024
   * - LLR scale ``s``
     - 8 bits unsigned
     - 1.0 is 1024
   * - normalized variance ``v``
     - 13 bits unsigned
     - 1.0 is 4096
   * - thresholds ``T0`` to ``T6``
     - 13 bits unsigned
     - compared with ``v``

Modulation
----------

The modulation code ``mod`` selects ``kb`` bits per real dimension.

.. list-table::
   :header-rows: 1

   * - mod
     - constellation
     - kb
     - mean shift ``6-kb``
     - ``N_kb``
   * - 0
     - 16-QAM
     - 2
     - 4
     - 209715
   * - 1
     - 64-QAM
     - 3
     - 3
     - 49932
   * - 2 or 3
     - 256-QAM
     - 4
     - 2
     - 12336

Code 3 behaves as code 2. In each stream's 8 LLRs, positions 0 to ``kb-1``
belong to the I dimension and positions ``kb`` to ``2kb-1`` to the Q
dimension. Position ``kb*d`` is the sign bit of dimension ``d``. Positions from
``2kb`` up are unused: the mappers ignore them and the demapper sends zero.

The labeling is the nested Gray code. With ``s_j = 1 - 2 b_j``, the point of a
dimension is ``x = s_0 * G_1`` with ``G_kb = 1`` and
``G_j = 2^(kb-j) + s_j * G_(j+1)``, which gives the odd integers from
``-(2^kb - 1)`` to ``2^kb - 1``. Adjacent points differ in one bit. All three
constellations are scaled to nearly the same peak, one PAM unit being
``2^(13-kb)`` in the units of ``m``.

Soft mapper
-----------

A 6-bit LLR ``L`` becomes a soft bit through a fixed table,
``t = TANH[L] = sign(L) * floor(127 * tanh(|L| / 8) + 0.5)``.

For one dimension with soft bits ``t_0`` to ``t_(kb-1)`` the mapper computes,
in integers with 7 fractional bits:

.. code-block:: text

   g = 128
   q = 128
   for j = kb-1 down to 1:
       e  = kb - j
       tg = (t_j * g) >>> 7
       q  = (1 << (2e + 7)) + (tg << (e + 1)) + q
       g  = (1 << (e + 7)) + tg
   mean = (t_0 * g) >>> 7
   var  = max(0, q - ((mean * mean) >>> 7))

``mean`` is the expectation of the point and ``var`` its variance, both scaled
by 128. The lane operand is ``m = mean << (6 - kb)`` in each dimension. The
symbol variance is ``var_I + var_Q``.

The read-side mapper turns the prior vector of symbol ``n`` into ``m(n)`` for
the four streams. In pass 0 there are no priors and every mean is zero.

The write-side mapper computes the symbol variance of every prior vector as it
is written and sums it over the 1024 symbols of the block into ``S`` (26 bits).
When the 256th vector has been written, the normalized mean variance is
``v = min(8191, ((S >> 10) * N_kb) >> 16)``. Pass 0 uses ``v = 4096``. The
filter set of a pass is the number of thresholds ``T_i`` (i from 0 to 6) for
which ``v < T_i``. Software writes the thresholds in descending order, and the
hardware only counts.

Pass arithmetic
---------------

The channel has two 4x4 taps, ``H0`` for crosstalk and ``H1`` for the ISI of
the previous symbol. The coefficient bank holds them negated, so every row is a
plain sum of products. Slot ``n`` of a pass rebuilds the residual of vector
``n+2`` and filters vector ``n``:

.. code-block:: text

   r(n+2)[i] = sat( ((y(n+2)[i] << 12) + sum_j (-H0[i][j]) m(n+2)[j]
                                        + sum_j (-H1[i][j]) m(n+1)[j]) >>> 10, 14)

   z(n)[k]   = sat( (sum_j W(-1)[k][j] r(n-1)[j] + W(0)[k][j] r(n)[j]
                     + W(+1)[k][j] r(n+1)[j] + gk * m(n)[k]) >>> 10, 16)

Each complex product ``c * o`` is exact (27 bits per component), and each sum
is exact before the shift. The I and Q components are shifted and saturated
separately. ``gk`` is ``g[k]`` of the set for vectors 0 to 254 and ``ge[k]``
for vector 255. The term ``gk * m(n)[k]`` restores the own stream, whose
interference the rebuild removed along with the rest. Its product is a real
gain times a complex mean, 26 bits per component.

Blocks are separated by a guard, so ``m(-1)`` and ``r(-1)`` are zero. ``r(256)``
is not formed and counts as zero. A prologue rebuilds ``r(0)`` and ``r(1)``
before slot 0. In pass 0 all means are zero and each residual is ``4y``.

Because vector 255 has no ``W(+1)`` term, its own-stream gain is the set's edge
gain, which leaves its LLRs as free of its own prior as the other vectors'.

Demapper
--------

For each stream ``k``, with gain ``gk`` as above and LLR scale ``s[k]`` of the
set, each dimension ``d`` of ``z(n)[k]`` gives ``kb`` LLRs:

.. code-block:: text

   D_0 = z_d
   D_j = |D_(j-1)| - (gk << (3 - j))        for j = 1 to kb-1
   LLR_j = satllr((D_j * s[k]) >>> 10)

``gk << (3-j)`` is the decision threshold of bit ``j`` scaled by the filter's
own-stream gain, which removes the MMSE bias from the decisions. ``LLR_j`` goes
to position ``kb*d + j`` of the stream's field.

Coefficient banks
-----------------

A coefficient word is 256 bits. Lane ``l`` takes bits ``[24l+23:24l]``, the
real part in the low 12 bits. The products of a vector are numbered in slots,
ordered by row so that the slots of one cycle belong to at most two rows:

.. list-table::
   :header-rows: 1

   * - slots
     - coefficient
     - operand
   * - rebuild ``8i + j``, j from 0 to 3
     - ``-H0[i][j]``
     - ``m(n+2)[j]``
   * - rebuild ``8i + 4 + j``
     - ``-H1[i][j]``
     - ``m(n+1)[j]``
   * - filter ``12k + 4t + j``, t from 0 to 2
     - ``W(t-1)[k][j]``
     - ``r(n-1+t)[j]``

With 7 or 8 lanes the bank begins with ``ceil(32/LANES)`` channel words, in
which word ``a`` carries rebuild slot ``LANES*a + l`` in lane ``l``. Filter set
``s`` (0 to 7) follows at word ``ceil(32/LANES) + s*ceil(48/LANES)``, and its
word ``b`` carries filter slot ``LANES*b + l``. With 10 lanes set ``s`` starts
at word ``8s``, and its word ``b`` carries packed slot ``u = 10b + l``, which
is rebuild slot ``u`` below 32 and filter slot ``u - 32`` from 32 up. Lanes
with no slot in a word have zero coefficients there.

Each set carries 32 parameter bits per stream,
``P[k] = {s[k], ge[k], g[k]}`` with ``g[k]`` in the low 12 bits. With 7 or 8
lanes ``P[k]`` is bits ``[24*LANES+31:24*LANES]`` of set word ``k``. With 10
lanes bits ``[255:240]`` of set word ``2k`` hold ``P[k][15:0]`` and those of
word ``2k+1`` hold ``P[k][31:16]``. Every other bit of a word is ignored.

In each cycle of a pass one word of the pass's bank is read, except where its
data would not be used (see Chip enables). It reaches every lane's coefficient
register in the next cycle, through the bank select and nothing else.

Block flow
----------

Samples
~~~~~~~

The sample buffer has three slots. The front end writes one slot, vector by
vector, and a block is complete when its 256th vector (count 255) arrives with
``smp_last``. The block's modulation code and seven thresholds are copied into
its slot when its first vector is written, and the mappers, the set choice and
the demapper of all its passes use that copy.

A ``smp_last`` on a vector other than count 255 discards the partly written
block, sets the sample framing status bit, and makes the next vector count 0.
A vector 255 without ``smp_last`` also discards the block, sets the bit, and
every later vector up to and including the next one with ``smp_last`` is
accepted and dropped. This realigns the block count with the front end after a
core reset that came in mid-block.

``smp_ready`` is low while no sample slot is free, for the cycle in which the
last free slot closes, while the enable bit is 0, during a core reset, and
after a core reset until the configuration has arrived again.

Loop
~~~~

Two blocks at most are in the loop. A complete block enters the loop when one
of the two loop slots is free, and gets an 8-bit tag ``{epoch, number}``: the
2-bit epoch of the configuration and a 6-bit block number that counts blocks
entering the loop from 0 after each core reset. The prior buffer has one slot
for each loop slot.

Passes run one at a time. A pass may start when its inputs are complete: the
samples for pass 0, and all 256 prior vectors of the block for passes 1 and 2.
When both loop blocks are ready, the one that has waited longer goes first, so
passes alternate (A0, B0, A1, B1, A2, B2). Of two blocks that become ready in
the same cycle, the one whose priors completed goes first. A pass has read its
last vector when it has read sample ``y(255)``. A block leaves the loop when its
pass 2 has done so, and its sample slot is free from the next cycle.

A turbo pass starts in the cycle in which its 256th prior is written, before
its normalized variance is known, because at 7 and 8 lanes the set is first
needed at the first filter word. At 10 lanes the pass waits for the variance.
A pass 0 takes its set from ``v = 4096`` when its block enters the loop.

The modulation code of a pass is latched when the pass starts and travels with
its vectors down the pipeline to the demapper, together with the tag, the pass
number and the gain select of vector 255. A sample slot that is freed and
refilled while the last vectors of a pass are in the pipeline cannot change
them.

Priors
~~~~~~

After pass ``p`` (0 or 1) of a block has read its last vector, the block waits
for priors for pass ``p+1``. The decoder returns them in vector order with
``pri_tag`` equal to the block's tag. A prior vector whose tag matches a
waiting block is written to that block's prior slot at the next address, and
the 256th completes the block's priors. The write-side mapper takes two streams
a cycle, so ``pri_ready`` is low for one cycle after every transfer and the
port takes at most one vector every other cycle. A block's 256 priors then take
512 cycles against 2,560 for a pass. A slot stops matching after its 256th
vector until its next wait, so a surplus vector with the block's tag is dropped
as mistagged. Since a waiting block is never read by
a pass, priors are never written to a slot that a pass reads. A prior vector
whose tag matches no waiting block is accepted with ``pri_ready`` high and
dropped, and sets only the tag status bit. Of the vectors written to a block's
slot, a ``pri_last`` on any but the 256th sets the prior framing status bit,
and the block still closes on its 256th vector. A 256th vector without
``pri_last`` also sets the bit.

Each sticky status bit raises ``ahb_irq`` while its mask bit is set.

Extrinsic LLRs
~~~~~~~~~~~~~~

Every vector of every pass leaves on the extrinsic port with its tag, pass
number and ``ext_last`` on vector 255, in vector order and pass order. A
vector leaves the demapper 29 cycles after its slot is decided, so at most
three are in flight. A FIFO after the demapper holds every vector in flight
plus two (five entries at 7 and 8 lanes, six at 10), and the output register
is one more place. A slot starts only when the FIFO has an entry for it and for
every vector already in flight, so a stalled ``ext_ready`` stops a pass at a
slot boundary and loses nothing. ``ext_ready`` goes straight into the load
logic of the output register and nowhere else, so a vector that the decoder has
taken is never repeated. Both next words of the output register (the one taken
and the one kept) and the FIFO pointers for both outcomes are formed before
``ext_ready`` arrives, so the port passes one multiplexer on its way to each of
these flops. The output flops hold the inverted word, because the scan flops
have only an inverted output.

Pass schedule
-------------

At 8 lanes a vector takes 10 cycles, so a block of three passes takes 7,680
cycles plus three pipeline fills, about 36.5 M vectors per second. The fill,
from the first buffer read of a pass to its first LLR at the port, is at most
40 cycles at 8 lanes, measured at the ports from the transfer that completes
the pass's inputs to its first ``ext_valid``. At 7 lanes a turbo pass fills in
at most 43 cycles and pass 0 in 39. At 10 lanes a turbo pass also waits for its
variance and fills in at most 51 cycles, and pass 0 in 35.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at 8 lanes
   * - prior read and soft mapper for m(0)
     - 6
   * - prologue rebuilds of r(0) and r(1), and one idle cycle
     - 9
   * - rebuild of r(2), while r(1) leaves the lane and combine pipeline
     - 5
   * - filter of z(0)
     - 6
   * - lane and combine pipeline, own-stream restore
     - 6
   * - demapper, extrinsic FIFO (passed through when empty) and output register
     - 5
   * - total
     - 37

In every cycle lane ``l`` multiplies its coefficient by one operand from the
window: the means during the rebuild, the residuals during the filter. A
combine unit sums the products of one cycle with two masked adder trees, one
for each row that the cycle touches, into row accumulators. The lane-to-row
masks and the operand selects are constant functions of ``LANES`` and the cycle
index. A vector's set parameters are taken from the words as they pass.

Operand isolation
~~~~~~~~~~~~~~~~~

A lane's coefficient and operand registers hold their value in every cycle
whose product is discarded, so that the multiplier does not switch. Each pair
has its own gate in the lane, and the product stages stay on the lane's unit
gate. The coefficient gate opens in the cycle after every coefficient read
(``sequencer.coef_load``), which leaves the bank select as the only logic
between the macros and the register. The operand gates open for the cycles in
which the combine unit uses the lane's product (``combine.operand_load``, one
bit per lane, registered one stage ahead). They stay closed when no step is
valid, for a lane that has no slot in the cycle, and for the rebuild slots of a
vector whose means are zero (pass 0 and the slots of ``r(256)`` and
``r(257)``). The combine unit masks those rebuild products, which are then no
longer zero, so that the rebuilt rows are the same as with zero operands.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.1
     - from release 2.0
   * - ``lane[l].unit.coef_real``, ``coef_imag``
     - load the bank select in every cycle
     - load only in the cycle after a read, and hold otherwise
   * - ``lane[l].unit.operand_real``, ``operand_imag``
     - load the selected operand, or zero, in every cycle
     - hold in the cycles listed above
   * - ``lane[l].unit.real_rows`` to ``product_imag``
     - the product of the registers above
     - the product of the held values in those cycles
   * - ``combine.mask_first``, ``mask_second``
     - the lane-to-row masks of the cycle
     - the masks without the rebuild lanes of a vector whose means are zero
   * - ``combine.operand_load``, ``sequencer.coef_load``
     -
     - new gate enables

Since the products of a held operand differ from release 1.1 in cycles with
no valid step, the combine unit's group sums, ``row_real``, ``row_imag`` and
``z_data`` and the first demapper stages also differ in those cycles. No
valid row and no LLR changes.

The two prologue slots rebuild only and last ``ceil(32/LANES)`` cycles each.
Idle cycles follow the second where ``r(1)`` would otherwise not be ready for
its first use, one at 8 lanes. Slots are decided 7 cycles ahead of their first
coefficient read, and the FIFO room check is made at the decision. A pass 0
that starts on an idle engine needs no means and is decided 2 cycles ahead,
so turbo passes set the longest fill. The read-side mapper takes two
streams a cycle, so each prior vector is read twice, starting 7 cycles before
its slot. Sample ``y(n+2)`` is read in cycle 3 of slot ``n``. In slots 254 and
255 the filter words are still read, and ``r(256)`` and ``r(257)`` are written
as zero.

A pending swap is applied only when no pass is being decided or read, no pass
starts while a swap is pending, and none starts in the 3 cycles after it is
applied. The bank of a pass is fixed when the pass starts.

The testbench measures the fill at the ports, from the transfer that completes
a pass's inputs (``smp_last`` or the 256th prior) to the pass's first
``ext_valid``, with no other pass running and ``ext_ready`` high. That interval
includes the loop entry ahead of the first buffer read, so it bounds the fill
from above.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organization
   * - sample buffer
     - ``fakeram_256x64``
     - 6
     - 3 slots of 2 macros, antennas 0 and 1 in one, 2 and 3 in the other (48 of 64 bits)
   * - prior buffer
     - ``fakeram_256x64``
     - 6
     - 2 slots of 3 macros, 64 LLR bits each
   * - coefficient banks
     - ``fakeram7_64x256``
     - 2
     - active and shadow bank

All are single-port. The address of a sample or prior macro is the vector
number. Each is wrapped, ``eq_sram_256x64`` and ``eq_sram_64x256``, and its
read data is used only in the cycle after a read with chip enable high.

Chip enables
~~~~~~~~~~~~

A macro's chip enable is high only for a write or for a read whose data is
used. Two kinds of read are left out. The channel words (the first
``ceil(32/LANES)`` words of a vector) meet only zero means in pass 0, whose
products are then zero whatever the coefficient, and in the slots of
``r(256)`` and ``r(257)`` they feed rebuilds that are written as zero, so they
are not read in those slots. With 10 lanes every word also carries filter
slots and set parameters, and every word is read. The read-side mapper takes
bits 95:0 of the first read of a prior vector and bits 191:96 of the second,
so each read enables only the macros that hold its half. Pass 0 reads no
priors, and every sample read is used.

.. list-table::
   :header-rows: 1

   * - pin or register
     - release 1.1
     - from release 2.0
   * - ``bank[b].ram`` ``ce``
     - every cycle of a pass that reads bank ``b``, and every commit to it
     - as release 1.1, less the channel words of pass 0 and of the slots of
       ``r(256)`` and ``r(257)``
   * - ``sequencer.coef_rd_en``
     - high in every cycle of a pass
     - low in the cycles of those channel words
   * - ``prior[l].macro[0].ram`` ``ce``
     - both reads of a vector, and every write
     - the first read, and every write
   * - ``prior[l].macro[2].ram`` ``ce``
     - both reads of a vector, and every write
     - the second read, and every write
   * - ``lane[l].unit.coef_real``, ``coef_imag`` and the lane's product
       stages
     - the word read in the previous cycle
     - in the cycle after a channel word that was not read, the macro's
       output without a read, which is undefined

The products that the undefined coefficients form are multiplied by zero
means in pass 0, and in the last two slots they reach only rows that are
written as zero. In those slots the combine unit's group sums, row registers
and ``z_data``, and the first stages of the demapper, therefore hold other
values than in release 1.1 while no row is valid. ``prior[l].macro[1]``, the
sample macros and every other register behave as before.

Software writes only the shadow bank, through a 256-bit staging buffer and a
commit that names the word address. A swap request names the bank to make
active. It is acknowledged as soon as the core has latched it, shows as pending
in the status, and takes effect at the next pass boundary (at once if no pass
runs). No pass reads the old bank after that boundary, so a block can finish
its iterations on the new bank, which a near-static link allows. A coefficient
commit or a second swap while a swap is pending ends with an ERROR response.
The banks' clock gate opens for every commit, with or without a block in
flight, and the commit is acknowledged after the write's clock edge.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - datapath, memories, sequencer, stream ports
   * - ``fabric_clk``
     - 3.333 ns (300 MHz)
     - AHB-Lite slave and register file

The two clocks are asynchronous. Either clock may run below its rated
frequency as long as ``core_clk`` is at least as fast as ``fabric_clk`` and at
most 5 times as fast (so ``fabric_clk`` at 220 MHz or more with ``core_clk``
at 1.1 GHz), and ``core_clk`` may stop while the core is out of reset. Within
that ratio the command result and the status word stay still while the
fabric side takes them across a core reset (Configuration and crossings). A
command that the core then leaves unanswered ends as the interface manual's
collisions table gives for the 64-cycle limit.

Each domain has an active-low reset, ``core_rst_n`` and ``fabric_rst_n``,
asserted asynchronously and released
through a two-stage synchronizer (``eq_reset_sync``) in its domain. Every other
flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The exceptions are the flops of ``smp_ready``, ``pri_ready``
and ``ext_valid``, which clear the moment ``core_rst_n`` is asserted, so that
no port accepts a transfer while the core is in reset, and the flop of
``ahb_hreadyout``, which clears the moment ``fabric_rst_n`` is asserted.

Every unit gate, and every group gate of registers with a reset, is held
open while the synchronized reset of its domain is asserted, and the core's
internal reset is held for 8 cycles after the synchronizer releases it. Gated
flops therefore see reset edges even when their unit was idle.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - 0.909 ns and 3.333 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``scan_en`` = 1, ``scan_mode`` = 1

In ``scan_mode`` the reset synchronizers pass their port through, and
``scan_en`` opens every clock gate. Scan chains never mix domains, so no lockup
latch is needed.

Configuration and crossings
---------------------------

The register file in the fabric domain holds the enable, the modulation code,
the seven thresholds, the status, the interrupt mask and the coefficient
staging buffer. Three commands cross to the core: the configuration (enable,
modulation, thresholds and epoch, sent whole after any write to them), a
coefficient commit (a word and its address) and a swap (the bank to make
active). Each is idempotent and uses one four-phase request and acknowledge
handshake with ``eq_sync2`` on each level. The data is held until the
acknowledge returns. The core decides a command's result (OKAY or ERROR) when
it takes the command and holds it until it takes the next, so a core reset
that clears the acknowledge leaves the result that the fabric side answers
with. Only a reset of both domains clears it. Status returns through a second
handshake from the core, which carries the active bank, the pending swap, the
epoch, the sticky error events and the variance reading, and is sent whenever
it changes and after every fabric reset.

The fabric side takes the command result, and the status word, at the second
``fabric_clk`` edge after the first stage of its synchronizer has taken the
acknowledge or the request. A core reset drops both levels, and once the core
leaves its internal reset, at least 11 core cycles after ``core_rst_n`` falls,
it may take a request that is still high again, which sets a new result, and
start a new status report, which loads a new word. With ``core_clk`` at most 5
times as fast as ``fabric_clk`` (Clocks, resets and modes) those 11 core cycles outlast two
fabric cycles, so neither value changes while the fabric side takes it.

Each side ignores the other while the other's synchronized reset is asserted.
``ahb_hreadyout`` is low while an access waits for the core. An access that
needs the core while the core is in reset, or that would wait more than 64
fabric cycles, ends with an ERROR response.

Variance reading
~~~~~~~~~~~~~~~~

From release 1.1 the ``VARIANCE`` register shows the normalized variance ``v``
and the filter set of the most recent turbo pass whose set has been fixed, so
that the thresholds can be calibrated on a live link. The set of a turbo pass
is fixed in the cycle after the write-side mapper delivers the block's ``v``,
which is after its 256th prior has been written and usually after the pass has
started. In that cycle the sequencer captures ``v``, the set and the pass
number (1 or 2) into a holding register and advances an 8-bit reading count,
which wraps from 255 to 0. The count advances at every capture, so two
readings with equal fields still differ. A pass 0 fixes its set from
``v = 4096`` and makes no reading. The set comes from the thresholds that the
block copied with its first sample, so a threshold write shows only in the
readings of blocks that enter the sample buffer after the write has reached
the core.

The holding register reaches the fabric domain in the status word. A status
report is sent whenever the count differs from the count last sent, besides
the other causes of a report. The status word has no reset. It is copied from
the holding register only when a report starts, while the status request and
the synchronized acknowledge are both low, and is held from request to
acknowledge and after it. The fabric side loads all four fields into
``VARIANCE`` at the clock edge at which it takes the report. A read returns
``VARIANCE`` as it stood during the read's wait state, so it returns the fields
of one capture, either the previous reading or the new one. A capture
while a report is in flight is sent in the next report, about one round trip
(7 to 10 fabric cycles) later. A later capture before that report starts
replaces it, and the count then advances by 2 or more. This happens when the
priors of both loop blocks complete within one round trip, or while reports are
held back by a fabric reset.

After power-on ``VARIANCE`` reads 0, and a pass field of 0 means that no
reading has arrived. A core reset alone keeps the holding register and its
count, like the active bank and the epoch, so ``VARIANCE`` keeps its reading
and the count never goes back. A core reset that overlaps a fabric reset
clears the holding register, as it clears the bank and the epoch. A fabric
reset alone clears ``VARIANCE``. A report in flight at a fabric reset is
withdrawn, and after the release the core sends a new report, copied from the
holding register, which reloads the most recent reading with its count. The
core sees a fabric reset only through its own clock, so ``core_clk`` must run
for at least 3 cycles while ``fabric_rst_n`` is asserted. A fabric reset that
the core never sees leaves the fabric side waiting for the core's hold level,
so ``STATUS`` reads 0x00000040 (core ready, which crosses on its own level)
rather than its reset value, ``VARIANCE`` keeps its reset value, and every
command ends with ERROR until the next core reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties every slot, drops any pass, ends output traffic at once,
and clears ``ext_valid``, ``smp_ready`` and ``pri_ready`` until the release.
The banks keep their contents. From its reset until the configuration has
arrived again the core holds a configuration-needed level, which crosses to the
fabric domain. Whenever the fabric side sees that level it advances the epoch
and sends the whole configuration and the active-bank index, also after a reset
of its own. A core reset that the fabric side could not see directly, because
it was short or fell inside a fabric reset, is therefore still answered.
``smp_ready`` stays low until the configuration has arrived.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset restores the register defaults and aborts a pending handshake
without sending anything, while the core completes its blocks with the
configuration that it holds. ``ahb_hreadyout`` is low during the slave's
internal reset, so no access is taken while the slave is in reset. An access
whose data phase the reset cut off ends with a two-cycle ERROR after the
release. An address phase that the master holds on the bus through the reset
is taken after that ERROR and completes normally. After the release the core
sends its status, and the fabric side takes the active bank, the pending swap
and the epoch from it. Until it has done so, a coefficient commit or a swap
waits, and no configuration is sent. A sticky event whose report is in flight
at the reset, or that occurs during it, is set after the release, while events
reported earlier are cleared by the reset.

A core reset alone keeps the active bank and the epoch, and a swap that was
pending takes effect at that reset. A core reset that overlaps a fabric reset
counts as a power-on reset of both, which makes bank 0 active and restarts the
epoch at 1.

Floorplan
---------

The outline is a 3:2 rectangle, long side east to west, sized for 53%
utilization of cells and macros over the core area. The plan's estimate of
50,000 cells and 7,800 um2 gave a core of about 234 um by 156 um. The
synthesized netlist of commit a803ff1 holds 90,366 cells, 81,156 of them logic
cells (buffers and ties aside), in 11,431 um2 of standard cells, because the units
around the lanes came out larger than planned (the sizing record in the run
records gives the split). Release 2.0 synthesizes to 82,221 cells (build
R10), since its clock gates take the place of the hold multiplexers, and to
81,237 cells once each register array keeps one word per element (build R11),
so the planned size of the block is about 81,000 cells rather than 50,000. At RTL freeze the routed block held 12,566 um2 of
standard cells without fill and taps, which with 11,539 um2 of macros gives a
core of 45,481 um2 at 53%. The outline is fixed from that figure at a core
of 261.36 um by 174.96 um on the 2.16 um grid, which is common to the rows and
the M4 tracks, inside a 2.16 um margin, a die of 265.68 um by 179.28 um
(47,631 um2). The floorplan stage takes these numbers as they stand and does
not size the core from the netlist.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - pins on its edge
   * - west, 50 um
     - sample buffer in two columns of three macros, ``eq_sample_if``
     - ``smp_*``
   * - center, middle band
     - coefficient banks facing each other across a 14 um channel that holds
       the bank select, ``eq_combine`` beside and around them
     -
   * - center, north and south bands
     - lanes 0 to 3 north of the banks, lanes 4 to 7 south, combine trees
       between them
     -
   * - east, 55 um
     - prior buffer in two columns of three macros, both soft mappers, the
       demapper and ``eq_llr_if``
     - ``pri_*``, ``ext_*``
   * - north center
     - AHB slave and register file, sequencer
     - ``ahb_*``, clocks and resets
   * - south
     - scan ports
     - ``scan_*``

Macro pins face the logic that they serve, and every pin edge has a channel of
at least 10 um, which two facing pin edges may share. Macros are oriented R0 or
MY only, because their pins are on M4. The manufacturability rules add one site
of padding on each side of every cell with five or more signal pins, and
reserve one M6 and one M7 track in every four over the whole block for the
modem's buses. Reserving single tracks rather than bands leaves every cell rail
a free M6 track for its power via stack. The reserved track of each group of
four is the one that meets no power via stack or pin. Signals route on M1 to M7.

Spare cells
~~~~~~~~~~~

About 1.5% of the placed cells are spares, so that a later change can be made
in the metal layers alone. The place stage adds them after repair and legal
placement, and legalizes them among the placed cells with the padding of the
manufacturability rules. The core is divided into 10 by 8 bins of 26.1 um by
21.9 um. A bin that holds at least 800 placed cells gets one cluster, which
stands on the cell nearest the centroid of the bin's cells that lies clear of
every macro keep-out. A macro's keep-out is its outline grown by 5 um and by
its pin channel (10.368 um, or 14.04 um for a coefficient bank), so no cluster
stands in the bank channel. The gates of the block are shared out among the
clusters in proportion to their bins' cells. A bin whose center lies within
the extent of the register file, sequencer and configuration flops (the north
center, where ECO 1 landed) counts its cells twice.

The gates are of every function that makes up at least 2% of the gates of the
placed netlist, each in the drive and Vt flavour that the netlist uses most.
The kit has no 2:1 multiplexer, so AO22x1 stands in for it. A cluster holds
one of each of NAND2, NOR2, INV, BUF, AND2, AO21, OA211, XOR2 and AO22 first,
and its other gates follow the netlist's mix.

The spare flops are SDFHx1_ASAP7_75t_R, the flow's scan flop: 96 for
``core_clk``, shared out by the bins' chained core flops (counted twice in the
north center), and 32 for ``fabric_clk``, shared out by the bins' chained
fabric flops, so that these stand beside the register file. Since the clocks
are tied, a spare flop's domain is only the one of the chain neighbourhood that
it stands in, whose leaf clock and nearest chain an ECO would give it.

Every input of a spare, the clock, data, scan data and scan enable of a flop
included, is tied low by a TIELOx1 of its own cluster, one for every eight
spares, and every output is open. No spare flop is on a chain, so the spares
draw no clock power and change no chain length. The gates and the ties are
``dont_touch``, so that repair and the tree builder leave them alone. The flops
are not, because the tree builder stops on a ``dont_touch`` flop.

A spare is named ``spare_<bin>_<kind>_<n>`` (``spare_x4y6_NAND2x1_0``) and its
tie cell ``spare_<bin>_tie_<n>``. The stage writes each spare's name, master,
place (lower left corner, um), tie cell and domain to
``build/plumbago_eq/place.spares.csv``, and ``flow/spares.csv`` is the
committed copy. The scan and floorplan checks read the committed list: they
leave its flops out of the count of chained flops and require every listed
spare to be present with its master, unchained, with each input on its listed
tie cell and each output open, and no other cell to carry the spare prefix.
The floorplan check also keeps spares off the macros and their pin channels.
The quick placement of continuous integration places the spares of the
committed list at their listed places, because clusters sized on its own
placement would not match the list that the checks read.

Clock structure
---------------

``core_clk`` enters on M7 at the middle of the north edge and ``fabric_clk``
on M5, 4.6 um west of it. Each is taken by a BUFx16f port buffer in the top
row, within 2 um of its pin, so that the port's driver sees one input and the
port net is only pin access. Each clock has its own trunk: the port net, the
root net that the port buffer drives, and the first branch nets that the
root's loads drive, which reach the first branch cells. Both trunks run on
M6 and M7 and keep off the reserved tracks. ``core_clk``'s trunk keeps a rule
of 72 nm spacing at the 32 nm width (the widths that the kit allows on those
layers are 32 nm and 160 nm and up). ``fabric_clk``'s trunk is routed again
at the layers' own spacing in the final stage, because at 72 nm its M6 wires
cleared the power via stacks over the standard-cell rows on too few tracks
and the router passed under them on M4 and M5. The tree has one level of branch cells, so that every
register is one cell below the root:

.. list-table::
   :header-rows: 1

   * - branch cell
     - clocks
     - placed at
   * - ``eq_clock_gate`` of each unit (SLVT ICGx2)
     - the unit's registers that belong to no gated group, stopped when the
       sequencer's busy signal for the unit is low
     - the centroid of its registers
   * - ``eq_clock_gate`` of each register group (SLVT ICGx2)
     - the registers of one group that loads under one enable, described
       below
     - the centroid of its registers
   * - ``clock_branch_<unit>`` and ``clock_branch_<unit>_fabric_clk`` (SLVT
       BUFx8)
     - the registers of a unit that no gate stops: the port registers, the
       sequencer, the configuration registers and the ungated part of the
       register file
     - the center of the quadrant that holds their centroid
   * - SRAM column drivers (SLVT BUFx16f), beside the branch cell of their net
     - one column of SRAMs, each through a BUFx6f at its clock pin
     - beside the branch cell

The flavours in the table are those of the built tree. After routing, the
recovery stage moves the tree's BUFx16f and BUFx12f, the SRAM column
drivers among them, to LVT wherever the paths below keep release 1.1's
margins. A buffer above a path that would fall under them keeps its
flavour. The stage also moves an SRAM's own buffers one
flavour slower where the faster tree above the registers would otherwise
put that SRAM more than 78 ps ahead of the register mean, 2 ps inside the
lead target below.

A gate stands among its registers, so that its gated net is short and an
idle group stops its clock at the group. A free branch stands at its
quadrant center, as the unit gates did in release 1.1, because its
registers are clocked in every cycle and a short ungated net there adds
nothing. The tree builder then balances the
leaf trees below the branch cells against each other. It balances the gate
clock pins rather than the registers, so a small group's registers, one
level below their gate, arrive about 50 ps ahead of a large unit's. Each
branch whose registers arrive more than 30 ps ahead of the latest branch of
its domain therefore gets delay buffers (SLVT BUFx2, about 15 ps each)
between its output and its leaf tree, where they switch only while the gate
is open. The SRAM clock pins
leave the tree while it is built. Each column of SRAMs on one clock net gets a
driver beside that net's branch cell and a buffer at each clock pin, which
is at the top of the macro. The column wire takes the trunk's spacing rule.
The SRAM pins then arrive a driver, 60 to 160 um of wire and a buffer after
the branch level, where the registers arrive a leaf tree after it. At SS that
puts them 40 to 80 ps ahead of the mean register arrival, which is the
target. At FF the leaf tree shrinks with the cells and the wire does not, so
the lead falls to about 20 to 40 ps, and hold repair covers what the SRAM
inputs' 50 ps hold needs beyond it. A gate that stops a unit stops its SRAMs
too. With no
block in flight only the trunk, the branch buffers, the gates and the
registers outside the groups of the stream interfaces, the sequencer and the
register file are clocked.

The insertion budget is 55 ps for the port buffer, 100 ps for the trunk, 35 ps
for a branch cell and 120 ps for the leaves, 310 ps against the 350 ps limit.
Skew is held to 80 ps over the flops, and every port register arrives within
45.5 ps (5% of the period) of the mean register arrival of its clock at every
corner. ``fabric_clk`` has a small tree of the same form, with its own port
buffer and trunk, near the north edge.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every group of 8 or more flops that holds its value under one enable is
clocked through its own ``eq_clock_gate`` in place of a hold multiplexer. A
group gate takes the root clock of its domain (``core_clk`` or
``fabric_clk``), never the gated clock of its unit. Its enable is the group's
load condition ANDed with the unit's enable (``engine_busy | core_rst`` for
the combine unit, the read-side mapper and the demapper, ``mapper_busy`` for
the write-side mapper, and 1 in a unit without a gate). When the group's
registers have a reset, the enable is also ORed with the synchronized reset of
their domain (``core_rst``, which includes the 8 cycles after the
synchronizer's release, or ``fabric_rst``), so that every gated flop sees its
reset edge. A group without a reset takes no reset term, because a gate opened
by the reset would load registers that release 1.1 holds during the reset, and
the gated design must equal release 1.1 register by register with every gate
read as an enable. For the same reason a group whose release 1.1 load is
blocked by the reset keeps ``~rst`` in its enable. ``scan_en`` opens every
gate.

Groups of fewer than 8 flops keep their multiplexer. A gate draws about as
much clock power as a few flops, so a smaller group saves little even when it
seldom loads and costs clock power when it loads often. Flops without an
enable stay on their unit's gate, or on the root clock in a unit without one.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - bits
     - opens when
   * - ``regs``
     - ``data_word_gate``
     - 10
     - an address phase is taken, outside the reset
   * - ``regs``
     - ``read_gate``
     - 32
     - a read is in its data phase, or reset
   * - ``regs``
     - ``status_gate``
     - 31
     - a status report is taken (``sts_take``), or reset
   * - ``regs``
     - ``threshold[i].thresh_gate``, 7 gates
     - 13 each
     - ``THRESHi`` is written, or reset
   * - ``regs``
     - ``staging[i].stage_gate``, 8 gates
     - 32 each
     - ``STAGEi`` is written, or reset
   * - ``regs``
     - ``command_config_gate``
     - 94
     - a configuration or replay command is loaded
   * - ``regs``
     - ``word_copy_gate``
     - 256
     - a swap or commit command is loaded
   * - ``core_cfg``
     - ``config_gate``
     - 94
     - a replay, or a configuration without a pending replay, is taken, or
       reset
   * - ``core_cfg``
     - ``report_gate``
     - 33
     - a status report starts, outside the reset
   * - ``core_cfg``
     - ``sent_gate``
     - 12
     - a status report starts, or reset
   * - ``sequencer``
     - ``index_gate``
     - 9
     - a slot is decided, or reset
   * - ``sequencer``
     - ``pass_gate``
     - 16
     - a pass starts
   * - ``sequencer``
     - ``read_gate``
     - 11
     - a prior read starts
   * - ``sequencer``
     - ``entry[l].entry_gate``, 2 gates
     - 10 each
     - a block enters loop slot ``l``, outside the reset
   * - ``sequencer``
     - ``reading_gate``
     - 26
     - a normalized variance arrives outside the reset, or ``power_on``
   * - ``sample_if``
     - ``input_gate``
     - 97
     - a sample vector is taken
   * - ``sample_if``
     - ``copy[s].copy_gate``, 3 gates
     - 93 each
     - the first vector of a block is written to slot ``s``, or reset
   * - ``llr_if``
     - ``input_gate``
     - 201
     - ``pri_ready`` is high
   * - ``llr_if``
     - ``counter[l].count_gate``, 2 gates
     - 8 each
     - a prior is written to slot ``l``, or reset, or the slot is not waiting
       and its count is not 0
   * - ``llr_if``
     - ``accumulator[l].sum_gate``, 2 gates
     - 26 each
     - a symbol variance of slot ``l`` is added, or reset
   * - ``llr_if``
     - ``total_gate``
     - 29
     - the variance of a block's 256th vector is added
   * - ``llr_if``
     - ``variance_gate``
     - 14
     - a normalized variance is formed, or reset
   * - ``llr_if``
     - ``entry[e].entry_gate``, one per FIFO entry
     - 203 each
     - a vector is pushed into entry ``e``
   * - ``llr_if.mapper``
     - ``variance.halves.first_gate``
     - 74
     - the first half of a vector leaves the variance stage
   * - ``read_mapper``
     - ``mean_halves.half_gate``
     - 56
     - the first half of a vector leaves the mean stage
   * - ``combine``
     - ``mean_gate``
     - 336
     - step 0 of a vector
   * - ``combine``
     - ``restore_gate``
     - 112
     - step 0 of a vector, one stage later
   * - ``combine``
     - ``sample_gate``
     - 96
     - step 3 of a vector, one stage later
   * - ``combine``
     - ``stream[k].whole.parameter_gate``, 4 gates
     - 32 each
     - the parameter word of stream ``k`` passes (with 10 lanes, two gates
       of 16 bits per stream, one for each word)
   * - ``combine``
     - ``residual_row[j].residual_gate``, 4 gates
     - 28 each, 364 for stream 0
     - the residual of stream ``j`` is written. The gate of stream 0 also
       shifts the window.
   * - ``combine``
     - ``open_gate``
     - 64
     - a row continues into the next cycle or a second row opens
   * - ``combine``
     - ``gain_gate``
     - 20
     - a restore row opens
   * - ``demapper``
     - ``field[k].field_gate``, 4 gates
     - 48 each
     - the LLR field of stream ``k`` is formed

Every enable in the table is also ANDed with the unit's enable. The unit gates
that remain are ``combine.combine_gate``, ``read_mapper.mapper_gate`` and
``demapper.demapper_gate`` on ``engine_busy | core_rst``,
``llr_if.mapper.mapper_gate`` on ``mapper_busy``, the gate of each lane and
the bank gate. Two groups depart from the plain reset term. The variance
reading survives a core reset alone, so ``reading_gate`` opens for
``power_on`` rather than for every core reset. A prior count is cleared in
every cycle in which its slot is not waiting, and its gate opens for that
clear only while the count is not 0, so that it stays closed on an idle block.

With no block in flight, after the reset and its 8 cycles have passed, every
gate is closed except those below, which open whenever their enable is high.
In the testbench's ``idle`` run a listed gate must open, and every other gate
must stay closed.

.. list-table:: Gates open with no block in flight
   :header-rows: 1

   * - gate
     - enable
     - reason
   * - ``llr_if.input_gate``
     - ``pri_ready``
     - the prior input register loads whenever the port is ready, because an
       enable of ``pri_valid & pri_ready`` would change its next state

Under sustained load a group gate opens in the cycles in which its group
loaded in release 1.1, because its enable is that load. In the load window of
the testbench's ``workload`` run, each gate's open share of its domain clock's
cycles must lie within 0.05 percentage points of its reference. For a group
gate the reference is its group's load share in the same window in the power
breakdown of release 1.1 (run record B1), and for a unit gate its open share
there. ``combine.restore_gate`` takes the share of ``combine.mean_window``,
which it follows one stage later. Each ``llr_if.counter[l].count_gate`` takes
that of the slot's variance sum ``llr_if.sum[l]``, which loads once for each
prior of the slot, because the clears of a count that is already 0 are left
out. The lane coefficient and operand gates have no group in release 1.1 and
are compared over the whole ``workload`` run with the lane cycles that the
breakdown counts as used: 69,484 lane clock edges less 148 with no step and
9,432 rebuild steps with a zero mean, and for the operands less one product
that neither sum takes. The tolerance is five steps of the breakdown's
rounding, or 31 of the 61,642 ``core_clk`` cycles of the load window.

Power grid
----------

The cell rails are on M1 and M2. M8 (horizontal) and M9 (vertical) carry only
the grid and reach the rails and the SRAMs' M4 power pins through stacked vias
that keep off the reserved tracks. No power strap runs on M3 to M7. Every M9
strap is 2.0 um wide, one per net every 6.144 um. Every rail has an M8 strap
of its net (0.19 um) drawn over it, so that M8 forms a cross mesh over the
rows. Over the macros the M4 pin stripes of each SRAM take that role. The
vias of a stack have two cuts at a 78 nm pitch on V2 to V4 and V7, and at a
114 nm pitch on V8, which keeps its 57 nm spacing. V5 and V6 have one cut,
with pads of track width (0.070 um by 0.032 um on M6, 0.032 um by 0.070 um on
M7). A bus wire on a reserved track then needs only the 32 nm spacing that
the table gives minimum-width shapes, where a wider pad would ask 72 nm. A
reserved track counts as free only where it keeps that spacing from every
pad, and 40 nm from every pin. A pin ends inside the block, and the
technology LEF's end-of-line rule on M6 and M7 (SPACING 0.03 ENDOFLINE 0.0375
WITHIN 0.04) keeps a wire running past that end 40 nm to the side, so the
tracks beside the ``core_clk`` pin on M7 are not reserved. The detailed
router applied that rule between the pin's end and the blockage of the
reserved track beside it, and kept one marker there through every iteration
of routing and of the ECO on build R6. It reports none between the grid's
pads and the blockages, and the sign-off's DRC deck asks 32 nm between M7
wires on adjacent tracks (M7.S.1) and has no end-of-line rule beside a
parallel wire, so the tracks beside grid pads stay eligible. The buffer macros stand with their origins 0.096 um above a
multiple of 0.192 um, which keeps their pins on the 0.048 um M4 pitch and
puts them 0.032 um above an M6 track period, and the banks a whole number of
0.768 um stripe periods from them. Every SRAM stripe is then centered on an
M6 track, and its stack blocks only that track. Above M3, each rail stack
moves on a short M3 jog onto the M6 track nearest its rail, so that it too
blocks one track. The reserved track of each group of four is then
chosen clear of both the rail and the SRAM stacks. Where a group has no such
track, the SRAM stacks on its chosen track are left out, and the pdn stage
reports each one and the stacks of every SRAM supply pin.

Where an SRAM supply pin ends under the edge of an M9 strap of its net, the
overlap is narrower than a two-cut V8 via, so its stack would put an M9 pad
past the strap with edges under M9's 40 nm feature length, and V5 to V7 pads
a few nm apart that bend M6 and M7 (ASAP7 design rule manual, sections 3.16
and 3.18). The final stage takes each such stack out whole, from M4 up, and
stops if a pin shape would lose its last stack; every such pin keeps the
stacks under the full straps of its net. On this floorplan they are the 165
VDD stacks at the west edge of the three ``llr_if.prior[1]`` buffer macros,
55 on each.

The grid is fed from the top level's bump pads, which land on the M9 straps
in an array over the block. The pads are 15 um square, so that each covers two
or three straps of its net and the bottom row stays inside the die. They stand
in ten columns at the pitch of the west buffer macro columns (27.216 um as
placed), starting on the first column's center, and in eight rows at half the
buffer macro pitch (23.136 um), with VDD and VSS alternating along each row
and each column. Every buffer macro thus has one pad of each net
above it. Each pad feeds the grid at four points on each strap of its net
under it, 2 um and 6 um either side of its center. The pad positions are
written by ``flow/power_sources.tcl`` together with the sign-off's
``power.sources``.

The static drop limit is 18.9 mV, 3% of 0.63 V at SS. The sign-off's power at
SS in run S2 was 133.9 mW, which is 212.5 mA a rail. Of that, the SRAMs take
102.6 mW (their own view's power plus the 4 mW per 256x64 and 6 mW per 64x256
of the requirements), which is 11.3 mA a rail for each buffer macro and 13.8
mA for each coefficient bank, and the cells 31.3 mW (49.7 mA, 1.45 uA/um2 over
the rows). The kit's sheet resistances are 0.40 ohm a square on M8 and M9 and
6.3 to 17.2 ohm a cut on V2 to V8. The drop is estimated as follows.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - drop
   * - mesh over the rows, pads every 1,253 um2 a net, 1.2 ohm a square
     - point-fed sheet
     - 0.5 mV
   * - M9 strap over a buffer macro with two straps of a net, 5.65 mA a
       strap, 4.6 mA of it over the 34 um between two pads
     - line fed at both ends, 0.20 ohm/um
     - 3.9 mV
   * - stacks of a buffer macro, 110 to 165 of 33 ohm each (V5 and V6 single)
     - 11.3 mA in parallel
     - 2.3 to 3.4 mV
   * - M4 stripes of a buffer macro between and beyond the straps
     - 0.2 mA a stripe, 31 ohm a segment
     - 0.9 mV
   * - rails and rail stacks
     - 2.4 uA a stack of 55 ohm, 28 ohm/um of rail
     - 0.2 mV
   * - worst point, at a buffer macro
     -
     - about 9 mV (1.4%)

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS, 0.63 V, 100 C
   * - coefficient word
     - 240 ps SRAM, 25 ps bank select, 90 ps wire to the farthest lane, 25 ps
       setup, 27 ps uncertainty, 25 ps derate: 432 of 909 ps
   * - lane multiplier
     - three pipeline stages (radix-4 Booth rows, compression to two rows, the final add)
   * - stream inputs
     - 360 or 450 ps outside, an edge register inside
   * - SRAM inputs, hold at FF
     - 50 ps hold, 8 ps uncertainty, covered by the early SRAM clock and hold
       repair

Setup uncertainty is 27 ps on ``core_clk`` and 100 ps on ``fabric_clk``, hold
uncertainty 8 ps, with a 5% derate early and late and 10% on the SRAMs, whose
views are typical only. SLVT cells are at most 28% of all cells.

Plumbago-EQ interface manual
============================

This manual gives what is seen at the ports and registers of ``plumbago_eq``.
The arithmetic behind the LLRs is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 300 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - core
     - sample handshake
   * - ``smp_data``
     - in
     - 96
     - core
     - four antennas of 12-bit I and Q, antenna k in bits ``[24k+23:24k]``, I low
   * - ``smp_last``
     - in
     - 1
     - core
     - marks vector 255 of a block
   * - ``pri_valid``, ``pri_ready``
     - in, out
     - 1, 1
     - core
     - prior handshake
   * - ``pri_llr``
     - in
     - 192
     - core
     - four streams of eight 6-bit LLRs, stream k in bits ``[48k+47:48k]``
   * - ``pri_tag``
     - in
     - 8
     - core
     - tag of the block that the priors belong to
   * - ``pri_last``
     - in
     - 1
     - core
     - marks the 256th prior vector of a block
   * - ``ext_valid``, ``ext_ready``
     - out, in
     - 1, 1
     - core
     - extrinsic handshake
   * - ``ext_llr``
     - out
     - 192
     - core
     - extrinsic LLRs, same layout as ``pri_llr``
   * - ``ext_tag``
     - out
     - 8
     - core
     - block tag, ``{epoch[1:0], number[5:0]}``
   * - ``ext_pass``
     - out
     - 2
     - core
     - pass number 0, 1 or 2
   * - ``ext_last``
     - out
     - 1
     - core
     - marks vector 255 of a pass
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - interrupt, high while a sticky status bit and its mask bit are both set
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains, 15 in the core domain (bits 0 to 14) and one in the fabric domain (bit 15)

A transfer on a stream port happens at a rising edge of ``core_clk`` at which
valid and ready are both high. Every port is registered at the block edge, and
no output depends combinationally on an input. The flops of ``smp_ready``,
``pri_ready`` and ``ext_valid`` are cleared as soon as ``core_rst_n`` is
asserted.

Registers
---------

The registers are 32 bits wide at word addresses. Only word accesses
(``ahb_hsize`` = 2) to the listed addresses are accepted. Any other access ends
with a two-cycle ERROR response. A read takes one wait state. A write to a
register of the fabric domain takes none. Reserved bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x504C4551
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [2:1] modulation code (0 16-QAM, 1 64-QAM, 2 and 3
       256-QAM); the enable stops only the sample input, and blocks already
       taken finish their passes
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0
     - [0] sample framing, [1] prior framing, [2] prior tag drop (sticky, write 1 to clear);
       [4] active bank, [5] swap pending, [6] core ready, [9:8] epoch (read only)
   * - 0x00C
     - ``IRQ_MASK``
     - RW
     - 0
     - [2:0] mask of the sticky bits
   * - 0x010 to 0x028
     - ``THRESH0`` to ``THRESH6``
     - RW
     - 0
     - [12:0] threshold ``T_i``
   * - 0x02C
     - ``VARIANCE``
     - R
     - 0
     - [12:0] normalized variance ``v``, [18:16] filter set, [21:20] pass (1 or
       2, 0 before the first reading), [31:24] reading count
   * - 0x040
     - ``SWAP``
     - W
     -
     - [0] bank to make active; reads 0
   * - 0x044
     - ``COEF_COMMIT``
     - W
     -
     - [5:0] word address; writes the staging buffer to that word of the shadow bank; reads 0
   * - 0x080 to 0x09C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - 0
     - staging buffer, ``STAGEi`` holds bits ``[32i+31:32i]`` of the word

``core ready`` is 1 when the core is out of reset and has its configuration.
It crosses apart from the status report, so for a few fabric cycles after it
rises the active bank, swap pending and epoch can still read their previous
values (after power-on ``STATUS`` can read 0x00000040 before 0x00000140).
``VARIANCE`` (from release 1.1) gives the most recent turbo pass whose filter
set has been fixed. Its count advances by one at every such pass and wraps
from 255 to 0. A reading with a nonzero pass field whose count differs from
the last count read is new, and a count 2 or more ahead shows that readings
were replaced before they were delivered. A new reading appears about 10
fabric cycles after the pass fixes its set. The set comes from the thresholds
that the block copied with its first sample. After a fabric reset software
must treat the first reading as possibly seen before, since the reset clears
``VARIANCE`` and the reload brings back the same count.
``active bank``, ``swap pending`` and ``epoch`` are the core's values as last
reported by the status handshake.

A write to ``CTRL`` or a ``THRESHi`` completes at once in the fabric domain and
sends the whole configuration to the core in the background. A write to
``SWAP`` or ``COEF_COMMIT`` holds ``ahb_hreadyout`` low until the core has
acknowledged it, and ends with OKAY or ERROR as the table of collisions gives.
A commit typically waits 5 to 6 fabric cycles. A swap is acknowledged only
once the status that shows it has reached the fabric side, so a ``STATUS`` read
after an OKAY swap shows it pending or done. A swap that waits for a running
pass typically waits 11 to 12 cycles and then reads as pending. A swap that
takes effect at once waits 17 to 18 cycles, and ``STATUS`` then shows the new
bank with nothing pending.

The epoch is 1 after power-on and advances by one at every configuration
replay, so at every core reset alone. The active bank and the epoch survive a
core reset alone, and a swap that was pending takes effect at that reset. A
core reset that overlaps a fabric reset, including the few cycles that the
release takes to cross, counts as a power-on reset of both: bank 0 is active
and the epoch restarts at 1. At power-on both resets must overlap for at least
3 core cycles.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``COEF_COMMIT`` or ``SWAP`` while a swap is pending
     - ERROR, nothing written or latched
   * - ``SWAP`` to the bank that is already active, no swap pending
     - OKAY, no change
   * - ``COEF_COMMIT`` or ``SWAP`` while the core is in reset (until about 5
       fabric cycles after ``core_rst_n`` rises)
     - ERROR at once
   * - ``COEF_COMMIT`` or ``SWAP`` while a configuration send (after a write
       to ``CTRL`` or a ``THRESHi``), a configuration replay or the status
       reload after a fabric reset is still in progress
     - waits, up to the 64-cycle limit; a command that reaches the limit while
       it still waits ends with ERROR and is dropped, never sent to the core,
       so software repeats it
   * - ``COEF_COMMIT`` or ``SWAP`` sent to the core and not acknowledged
       within 64 fabric cycles
     - ERROR; the command is not withdrawn and completes later with the data
       it carried, and a late swap still takes effect
   * - ``COEF_COMMIT`` or ``SWAP`` while a command that timed out is still
       outstanding
     - waits for it, up to the 64-cycle limit; the first completes with its
       own data. A second command that reaches the limit while it still waits
       ends with ERROR and is dropped, never sent to the core, so software
       repeats it
   * - ``COEF_COMMIT`` or ``SWAP`` whose handshake a core or fabric reset
       meets
     - ERROR, and the command may still have acted (a swap already latched
       takes effect at the core reset, a word already written stays written);
       software repeats it, which is safe because commands are idempotent
   * - ``COEF_COMMIT`` or ``SWAP`` whose acknowledge shows that the core
       needed its configuration (a short core reset went unseen)
     - ERROR, nothing written; software repeats it, which is safe because
       commands are idempotent
   * - a write to ``ID`` or ``VARIANCE``
     - ignored, OKAY
   * - a read of ``VARIANCE`` whose wait state ends at the edge that loads a
       new reading
     - the previous reading, whole; the next read returns the new one
   * - two turbo passes fix their sets within one status round trip, or
       while reports are held back by a fabric reset
     - only the most recent reading is delivered, and its count shows how many
       were captured
   * - a core reset alone
     - ``VARIANCE`` and its count are kept; the next turbo pass advances the count
   * - a fabric reset alone
     - ``VARIANCE`` reads 0 from the reset until the status report after the
       release, which brings back the most recent reading and its count
   * - a read of ``SWAP`` or ``COEF_COMMIT``
     - 0, OKAY
   * - a sticky event and a W1C of the same bit in one cycle
     - the bit stays set
   * - an access whose address phase falls on one of the first two
       ``fabric_clk`` edges after ``fabric_rst_n`` rises, while the slave's
       reset synchronizer still holds
     - two-cycle ERROR; from the third edge on, accesses are answered
       normally
   * - an access whose data phase a fabric reset cut off
     - the first access after the release ends with a two-cycle ERROR, which
       is left out when ``ahb_hready`` is high at the release (no master
       waits on the slave)
   * - an address phase held on the bus through a fabric reset
     - taken after that ERROR and completed normally; a held
       ``COEF_COMMIT`` then commits the cleared staging buffer
   * - a prior vector whose tag matches no waiting block
     - accepted and dropped, tag status bit set
   * - priors for a slot while a pass reads it
     - cannot happen: a block waits for priors only after its pass has read
       its last vector
   * - a swap requested in mid-pass
     - the running pass ends on the old bank, and every later pass reads the
       new one
   * - ``ext_ready`` low in mid-pass
     - the pass stops at a slot boundary and resumes with nothing lost
   * - a core reset with a block in flight
     - every slot is emptied, output stops at once, tags of the next epoch
       are used after the release

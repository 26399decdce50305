Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below was accepted, and the
specification carries its fix. A second reading of the plan added the cases
DR-16 to DR-21. The last column names the test or run that covers the case,
and the results are in the run records and the testbench's run list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - ``ext_ready`` low for 40 cycles in mid-pass overwrites the vectors in
       flight, since the schedule advances on the cycle count and the edge
       register is the only storage
     - serious
     - extrinsic FIFO for every vector in flight plus two, and a slot starts
       only when it and every vector in flight have an entry
     - bench run ``stalls``
   * - DR-2
     - a modulation change under sustained traffic reaches the blocks in the
       loop within a few cycles, and there is no safe moment to write
     - serious
     - modulation and thresholds are copied into the slot at the block's
       first sample and travel with the block
     - bench run ``modcfg``
   * - DR-3
     - ``ceil(32/L) + ceil(48/L)`` gives 10 cycles at 8 and 9 lanes and 9 at
       10 lanes, so the size rule could add a lane for nothing
     - serious
     - ``LANES`` is 7, 8 or 10, and at 10 lanes each set carries its own
       channel taps (64 words, 8 cycles)
     - model test of cycles and words at 7, 8 and 10 lanes, and the sizing
       record in the run records
   * - DR-4
     - with ``r(256)`` missing, ``z(255)`` keeps ``W(+1) H1 m(255)``, so the
       decoder gets its own prior back for vector 255
     - minor
     - vector 255 uses the set's edge gain for the restore and the bias
       correction
     - model test that the LLRs of vectors 0 and 255 do not move with their
       own priors, and bench comparison of those vectors
   * - DR-5
     - a swap that waits for the pass boundary ends in ERROR after 64 cycles,
       and one acknowledged at once lets the next commit land in the bank
       about to become active
     - serious
     - a swap is acknowledged when latched and shows as pending until the
       pass boundary, and a commit or second swap while pending ends with
       ERROR
     - bench run ``swap``
   * - DR-6
     - at boot the banks' gated clock is stopped, so the first committed word
       is lost or its handshake times out
     - serious
     - the banks' clock gate opens for every commit, which is acknowledged
       after its write edge
     - bench run ``workload`` (banks loaded with no block in flight, first
       block checked)
   * - DR-7
     - a fabric reset after an odd number of toggles creates a command with
       default data, and a core reset replays the last one
     - serious
     - four-phase handshakes with idempotent commands, each side ignoring the
       other in reset, and a full resend after a core reset
     - bench runs ``coreReset`` and ``fabricReset``
   * - DR-8
     - after a core reset in mid-block, the old block's priors are accepted
       for a new block on the same slot, which then runs one block behind
     - serious
     - tags of epoch and block number, priors taken only for a waiting
       block, the epoch advanced at every core reset
     - bench runs ``tags`` and ``coreReset``
   * - DR-9
     - a synchronous reset clears ``smp_ready`` only at the next edge, so the
       front end counts a vector that the emptied slot drops
     - serious
     - the ready and valid flops of the stream ports clear when
       ``core_rst_n`` is asserted
     - bench run ``resetEdge``
   * - DR-10
     - bands of 16 reserved tracks in 64 leave about 150 of 579 rails with no
       free M6 track for a via stack
     - serious
     - one M6 and one M7 track in every four is reserved
     - manufacturability rules report on the routed database, and the grid
       check of sign-off
   * - DR-11
     - one clock gate for both stream edges puts far registers 160 um beyond
       a leaf, and insertion reaches 375 ps
     - serious
     - ``eq_sample_if`` on the west branch and ``eq_llr_if`` on the east
     - clock tree report (``make check-clock``, insertion and skew per
       register group) after CTS and on the routed block, sign-off clocks
   * - DR-12
     - the slots beside the banks cannot hold the mappers, the demapper and
       the combine unit
     - serious
     - mappers, demapper and ``eq_llr_if`` move east with the prior buffer,
       and the combine trees spread between the lane bands
     - placed layout picture and zero global-route overflow
   * - DR-13
     - SRAM clock pins added after balancing move a leaf by 40 ps, and the
       SRAM inputs need 63 ps of hold against 51 from a flop
     - serious
     - SRAM clock pins are sinks with their own leaf buffers, about 60 ps
       ahead of the registers
     - clock tree report with each SRAM clock pin against the register mean,
       sign-off hold at FF at the SRAM inputs
   * - DR-14
     - the port buffer drives over 40 fF of trunk and takes 52 ps, not 30
     - minor
     - a BUFx16f port buffer at the pin, so the port's driver sees one input,
       and 310 ps in all against 350
     - clock tree report (mean insertion) after CTS and on the routed block
   * - DR-15
     - the IR limit was taken at the typical voltage and with uniform load
     - minor
     - power and IR are judged at SS with the central load, 18.9 mV
     - sign-off power and IR at SS with the edge feed points as sources
   * - DR-16
     - after a core reset in mid-block the front end goes on at vector 100,
       the core counts it as vector 0, and every later block is offset by
       100 vectors, since a framing error only set a status bit
     - serious
     - an early ``smp_last`` discards the partial block and restarts the
       count, and a vector 255 without ``smp_last`` discards the block and
       drops samples through the next ``smp_last``
     - bench runs ``coreReset`` and ``framing``
   * - DR-17
     - when an old block leaves the loop, the next block's first sample
       rewrites the slot's modulation while the old block's last vectors are
       still in the demapper
     - serious
     - the modulation of a pass is latched at its start and carried down the
       pipeline with the tag
     - bench run ``modcfg``
   * - DR-18
     - clock gates close at reset, so a gated flop that sees the reset late
       keeps a stale valid bit, and gated flops get no reset edge at power-up
     - serious
     - every core clock gate is open while the core reset is asserted, and
       the internal reset is held 8 cycles past the synchronizer
     - bench runs ``coreReset`` and ``resetEdge``, and the four-state reset
       simulation
   * - DR-19
     - a fabric reset loses the active-bank index and the epoch, so a later
       core reset replays bank 0 and reuses an epoch
     - serious
     - after a fabric reset the active bank, pending swap and epoch are
       reloaded from the core's status before any commit, swap or replay
     - bench run ``fabricReset``
   * - DR-20
     - a bus access in the first cycle after ``fabric_rst_n`` rises, or one
       cut off by the reset, ends with OKAY and is lost
     - serious
     - ``ahb_hreadyout`` is low during the slave's internal reset, and such
       an access ends with ERROR after the release
     - bench run ``fabricReset``
   * - DR-21
     - a configuration replay cut off by a fabric reset, or a core reset that
       the fabric side never sees, leaves ``smp_ready`` low for ever
     - serious
     - the core holds a configuration-needed level until the replay arrives,
       and the fabric side answers that level whenever it sees it
     - bench run ``coreReset``

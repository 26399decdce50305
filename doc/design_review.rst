Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below was accepted, and the
specification carries its fix. A second reading of the plan added the cases
DR-16 to DR-21. The bump-pad feed of the grid and the clock tree's branch level
were reviewed in the same way before the runs that depend on them, which
added DR-22 to DR-30. The plan of ECO 1, the variance reading of release 1.1,
brought DR-31 to DR-35, and a review of the specification and the ECO plan
before the RTL patch added DR-36 to DR-45. The plan of release 2.0, which
recovers power on new base layers and adds spare cells, brought DR-46 to
DR-51. The last column names the test or run that covers the case,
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
     - model test of cycles and words at 7, 8 and 10 lanes, the sizing
       record in the run records, and the bench at 7 and 10 lanes
       (``scripts/check_lanes.py``)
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
   * - DR-22
     - a reserved track next to a power via pad cannot carry a bus wire: the
       pads of the V5 and V6 stacks are 0.046 by 0.054 um and 0.110 by 0.054
       um, the spacing table then asks 72 nm, and on the R2 grid only 90 of
       718 reserved M6 tracks were clear by that much
     - serious
     - V5 and V6 take one cut with pads of track width (0.070 by 0.032 um on
       M6, 0.032 by 0.070 um on M7), which need 32 nm, and a track counts as
       free only where a bus wire on it keeps the table's spacing from every
       pad and pin
     - pdn stage log (groups without a clear track); rules report on the
       routed block
   * - DR-23
     - a 60 ps lead of the SRAM clock pins cannot hold at FF: a column driver
       beside the branch cell, 100 to 157 um of wire and the pin buffer take
       about 40 ps before the wire, against an 80 ps leaf tree, leaving 6 to
       26 ps where the SRAM inputs need 23 ps
     - serious
     - the column wire takes the trunk's spacing rule, the lead is judged at
       SS (40 to 80 ps) and measured at FF, and hold repair covers what the
       FF lead leaves
     - clock report at SS with SPEF; sign-off hold at FF on the SRAM inputs
   * - DR-24
     - the coefficient banks sat 0.96 um off the buffer macros' stripe
       phase, so four M6 groups in the middle band had no free track and
       SRAM stacks were removed there
     - moderate
     - the banks stand a whole number of 0.768 um stripe periods from the
       buffer macros, and the pdn stage reports every removed stack
     - pdn stage log (removed stacks, stacks per SRAM pin)
   * - DR-25
     - an SLVT ICGx2 and a BUFx8 branch cell differ by up to 36 ps at SS and
       15 ps at FF above 20 fF of load, which the tree builder balances at
       one corner only
     - moderate
     - each branch cell drives one leaf-tree root buffer on a short wire,
       and skew is measured at SS and FF
     - clock report on the tree; sign-off port skew at SS, TT and FF
   * - DR-26
     - the port skew limit was stated as the spread among port registers,
       while sign-off measures each port register against the mean of all
       registers of its clock (R2: 93.3 ps)
     - minor
     - the specification states the limit against the register mean
     - sign-off port skew
   * - DR-27
     - the trunk rule's 0.064 um width is not a legal M6 or M7 width, and a
       0.064 um wire needs 72 nm spacing rather than the rule's 64 nm
     - minor
     - the trunk rule keeps the 0.032 um width and takes 72 nm spacing
     - sign-off DRC and routing on the routed block
   * - DR-28
     - the drop table assumed three straps of each net over a buffer macro,
       where the east prior column has two (5.65 mA a strap, about 8.6 mV)
     - minor
     - the table takes the two-strap case
     - sign-off IR on the bump-fed grid
   * - DR-29
     - the pad columns stand 27.216 um apart, not 27.088 um, and 16 um pads
       in the bottom row reach 0.04 um below the die
     - minor
     - the pads are 15 um square and the pitch is stated as placed
     - ``power_pads.csv`` of the pdn stage
   * - DR-30
     - the grid text gave every via two cuts where V5 has one, and the hold
       budget named a 10% derate on the SRAMs, which the constraints apply to
       cell delays only
     - minor
     - both sentences corrected
     - none needed
   * - DR-31
     - the new address changes the read multiplexer, the decode behind the
       response and the status-change compare, whose old gates are swept, and
       repair may resize cells, where the frozen table allowed only filler
       under new cells to go
     - serious
     - no start cell moves; the ECO stage lists every start cell that it
       removes or resizes, the list is committed and named under ``except``
       with the reason, and goals bound the cells added and the nets changed
     - ``frozen`` check of ``plumbago_eq-eco1``, list size in the ECO record
   * - DR-32
     - the new fabric-side register sits beside ``core_cfg`` in the north,
       where the nearest chain flop is on ``core_clk``, so nearest-chain
       stitching would mix domains
     - serious
     - each new flop joins the nearest chain of its own clock domain; the
       stage stops if any chain holds a flop of another domain
     - ``check_scan.py`` on the ECO database
   * - DR-33
     - a stale-tag drop raises a report at cycle t and a pass fixes its set at
       t+8, so one block's ``v`` could arrive with another's set; two equal
       readings change nothing and send no report
     - serious
     - holding register in the sequencer, copied into the status word only
       while request and synchronized acknowledge are low; a reading count in
       the word
     - bench run ``variance``, parts ``varStatus`` and ``varRepeat``
   * - DR-34
     - keeping the even pad columns leaves the east buffer column without pads
       overhead, keeping the odd ones the west column, so one coarser figure is
       ambiguous
     - moderate
     - both are run, the kept columns named and the worse given
     - two sign-off IR runs with those sources, each in its own folder
   * - DR-35
     - a pass starts about 20 cycles before its ``v`` exists; the router also
       touches neighbours of changed nets; R7's stage summaries time
       ``scan_en`` free
     - minor
     - the register shows the latest pass whose set is fixed; goals count
       nets whose pins changed; the records note the frozen summaries and the
       ECO stage reports in functional mode
     - ECO record
   * - DR-36
     - a core reset alone cleared the count, so a count of 1 after the reset
       read as 252 lost readings and a later count equal to the last one read
       as no new reading
     - moderate
     - the holding register and its count survive a core reset alone, like
       the active bank and the epoch; only a reset of both clears them
     - bench run ``variance``, part ``varCoreReset``
   * - DR-37
     - a fabric or core reset that cuts off a report in flight had no stated
       outcome, and a cleared status word could reach the fabric side
     - moderate
     - the status word has no reset and changes only when a report starts; a
       report in flight at a fabric reset is withdrawn and a new one copied
       after the release
     - bench run ``variance``, parts ``varFabricReset`` and
       ``varCoreReset``, sign-off crossings
   * - DR-38
     - random values separate the response flop's old and new cones only when
       the address is 0x02C with a legal transfer (1 in 2^18), so sampling
       alone would class it unchanged
     - moderate
     - random simulation only filters; every register that it does not
       separate is proved equal by ABC's ``cec``, and an undecided one stops
       the stage
     - stage log, sign-off ``equiv`` and ``rtl`` on the ECO netlist
   * - DR-39
     - 26 new flops on the nearest leaf would add about 27 fF to one or two
       leaf nets and move their arrival by 15 to 30 ps
     - moderate
     - no leaf net takes more than 3 new sinks, and the stage lists the sinks
       added to each leaf
     - stage log, sign-off clocks and port skew, ``check_clock.py``
   * - DR-40
     - the ECO placement did not name the pin-dense padding, and new scan
       flops and read-multiplexer cells have five or more signal pins
     - moderate
     - the stage sets the placement stage's padding before legalizing, and
       the reserved-track blockages of the start stay in the database
     - ``check_rules.py`` on the ECO database
   * - DR-41
     - the cycle in which a read meets a load was not defined
     - minor
     - a read returns ``VARIANCE`` as it stood during its wait state
     - bench run ``variance``, part ``varFields`` (24 reads back to back
       across each update)
   * - DR-42
     - the priors of the two loop blocks can complete two cycles apart, so the
       count can advance by two without a fabric reset
     - minor
     - the spacing claim is dropped; a count 2 or more ahead means that
       readings were replaced before they were delivered
     - bench run ``variance``, part ``varSwap`` (priors of both blocks
       interleaved, captures 2 cycles apart)
   * - DR-43
     - the ECO stage wrote the committed list of removed cells itself, so an
       unintended removal would be excepted at once
     - minor
     - the stage writes its list under ``build/eco1``, and make stops when it
       differs from the committed list that the configuration names
     - ``make eco1`` from a clean checkout
   * - DR-44
     - refill after placement adds filler and decap instances, which the
       sign-off counts among the cells added
     - minor
     - the goal takes the refill into account, and the record gives logic
       cells and refill apart
     - ``goals`` of ``plumbago_eq-eco1`` (runs S14 and S15, ECO record): the
       sign-off counted 1,524 cells added on R8d and none of its 2,752 new
       fillers, so the refill does not reach the goal
   * - DR-45
     - software that lowers a threshold sees readings of the old threshold
       for up to three block times
     - minor
     - the interface manual states that a reading's set comes from the
       thresholds that its block copied with its first sample
     - bench run ``variance``, part ``varFields`` (sets against each
       block's own thresholds)
   * - DR-46
     - operand isolation and SRAM enables change the next state of the lane
       operand registers and the macro enables, so one proof of the whole
       release 2.0 RTL against release 1.1 fails by design and its bad
       input shows nothing
     - serious
     - three steps, each shown apart: register-level gating proved register
       by register with gates taken as enables, then SRAM enables and
       operand isolation, whose changed registers and pins are listed
     - ``make prove-gating`` and its refused bad input (step 1); the bench
       and sign-off ``equiv`` and ``rtl`` on the release 2.0 RTL (steps 2
       and 3)
   * - DR-47
     - spare scan flops lie on no chain, so the scan and floorplan checks,
       which compare every scan flop with the chained ones, fail once
       spares are placed
     - serious
     - both checks read the committed spare list, leave the spares out of
       the chained count and require each spare to be unchained with its
       clock and data pins on tie cells
     - ``check_scan.py`` and ``check_floorplan.py`` on the release 2.0
       database, each with a bad input that has one spare chained or untied
   * - DR-48
     - group gates under the unit gates put the gated registers one gate
       later than the port and free registers, which moves the mean
       register arrival that the SRAM lead and the port window count from,
       and takes the insertion budget to 345 ps
     - serious
     - a group gate replaces the unit gate for its registers, and every free
       leaf hangs from a buffer with a gate's delay, so every register stays
       one cell below the root
     - ``check_clock.py`` (skew, insertion, SRAM leads) and sign-off
       ``clocks`` on the release 2.0 database
   * - DR-49
     - a register-file flop behind a gate that opens only for its write
       misses a fabric reset alone, and stays unknown at power-on until the
       first write
     - serious
     - each gate whose registers have a reset ORs in its own domain's
       synchronized reset (for the core, the internal reset that is held 8
       cycles past the synchronizer)
     - bench runs ``coreReset`` and ``fabricReset``, and ``check_reset_x.py``
       with the new gates
   * - DR-50
     - sign-off averages cell power over the whole ``workload`` run while the
       idle check divides by its own load window, so the same idle power
       reads 14.4% by one and 16.3% by the other
     - serious
     - the 10% bound is on the idle check's own ratio, and the 25.0 mW goal
       is sign-off's whole-run cell power (``power_mw`` minus
       ``macro_power_mw``)
     - ``check_idle_power.py`` against 10% and 15% with its bad input, and
       the sign-off goal ``cell_power_mw``
   * - DR-51
     - the gate-activity check had no reference for the new gates, and a
       frozen start without rows gives the outline item no core to compare
     - minor
     - the power breakdown of release 1.1 gives each group's load share,
       and the start file holds die, rows, pins and the grid
     - the gate-activity check with its stated tolerance, and sign-off
       ``frozen`` on the release 2.0 database

Design review
=============

The architecture plan was reviewed before design work by three independent
reads that had only the requirements and the plan. A second read of the plan
added four cases (rows 11 to 14). The plan for release 1.1, a recovery of
power, area and run time on the same RTL, had a review of its own (rows 15
to 19), and so had the plan for release 1.2, spare cells in the base layers
and a metal-only change flow (rows 20 to 24), and the trial runs of that
flow had one (rows 25 to 27); rows 28 and 29 come from the first attempt
of release 1.2's run, and rows 30 to 35 and 37 from faults of the detector
and the input writer seen at the chip's ports in simulation, and from the
changes that mend them; row 36 is a break of the kit's rule TM2.bR that the
sign-off's DRC check does not report. Each row gives the failing case, its
severity, what was done, and the bench run or flow run that covers it. Bench
runs are those of the top-level testbench (``+test=NAME``, see the
verification plan).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - SPI chip select high reset the whole SPI domain, so the held address
       and data cleared while the core captured them, and the toggle's return
       read as a second request that wrote 0 to register 0.
     - high
     - CS_n high clears only the bit counter and shift register. The request
       toggle, held fields and acknowledge synchroniser are reset by rst_n
       alone and change only on the edge that issues a request of a complete
       frame. Minimum CS_n high time is stated.
     - bench ``spi`` (CS_n raised on the last falling edge, back-to-back
       frames, each access once, register 0 unchanged); unit bench
       ``spi_target``
   * - 2
     - An arrival held at delay 0 moves to bin 255 after one dropped sample;
       its window then integrates the next symbol.
     - high
     - The earliest arrival is held at bin 16 and the supported spread is
       224 samples. Tracking holds picks at bins 0 to 241 only, and lock
       waits for the symbol alignment check of every arrival held from bin
       240 on, whose window may hold the next symbol.
     - bench ``drift``, ``delay_limit``
   * - 3
     - A 180 degree data change inside a block nulls the true bin of a path
       at d = 128 and splits its energy into the two neighbours.
     - high
     - A held delay is replaced only by a peak confirmed in two consecutive
       searches; two peaks two bins apart with a dip between are read as the
       middle bin. The floating-point reference checks the bit-exact model.
     - bench ``phase_flip``; ``model/check_model.py``
   * - 4
     - A drop or repeat at a block boundary moves a straddling window's tone
       by one bin and steps its phase.
     - medium
     - The dechirp marks the corrected boundary; a lane steps its mixer
       frequency and phase for the samples after it, and the window is one
       sample shorter (drop) or longer (repeat). The Doppler correction is a
       continuous phase whose slope changes at a boundary, so it causes no
       step.
     - bench ``delay_limit`` (a repeat and a drop inside windows at bins
       17, 240 and 241), ``drift``; unit bench ``path_lane`` (every delay,
       each correction)
   * - 5
     - Searches of 1,875 cycles meet the requirement but lag 50 to 108 cycles
       per block, and nothing flags the resulting overrun.
     - medium
     - Searches start on events, the design target is 1,780 cycles, and a
       sticky pipeline-overrun status bit is set.
     - bench ``overflow`` and the ``search_cycles`` figure of ``workload``
   * - 6
     - After a reset the lanes integrate a block that was never written and
       the detector sends a packet for it.
     - medium
     - Lanes, loops and decisions start from the second searched block of
       tracking.
     - bench ``resets`` (no packet before the first real symbol)
   * - 7
     - The output pads' Liberty max_capacitance (2.1 pF) is below the 10 pF
       board load.
     - medium
     - sg13g2_IOPadOut16mA on every output; its pad pins are listed as
       macro pins held to the tables' range, and the SDC carries 10 pF.
     - sign-off ``electrical``
   * - 8
     - Search and two lanes do not fit under the spine; the far lane is
       2.64 mm from the farthest D4.
     - medium
     - Distance budgets of 2.7 mm (D4 to X5) and 1.5 mm (R0 to S1, S1 to B2),
       one S1 copy per bank column, search at the foot of the spine.
     - per-bank read-path slack at placement (run records)
   * - 9
     - Ten ADC pads face the west bank column.
     - medium
     - adc_clk, adc_frame and two data bits face the logic band; the other
       pad wires run in the gap between the pad ring and the core.
     - ADC port slack at placement and in sign-off
   * - 10
     - The IR-drop limit was stated at 1.2 V instead of the slow-corner
       1.08 V.
     - medium
     - Power and drop are taken at the slow corner; the limit is 32.4 mV.
     - sign-off ``ir``
   * - 11
     - A start at an arbitrary sweep phase can put the direct path at bin 236
       and its echo at bin 16, so two symbols are combined; a single arrival
       at bin 245 is never picked.
     - high
     - Acquisition picks over all 256 bins and slips the input by
       ``(b - 16) mod 256`` samples to bring the earliest arrival (the first
       pick after the widest circular gap) to bin 16 before tracking starts.
     - bench ``startup_phase``, ``startup_single``
   * - 12
     - No phase reference is defined for the QPSK decisions, so a channel
       phase of 90 degrees rotates the data.
     - high
     - The symbols are differentially encoded and the decision is taken on
       the sum over paths and channels of ``y(n) conj(y(n-1))``.
     - bench ``channel_phase``
   * - 13
     - With data and out_clk launched on the same edge, 10 pF on out_clk and
       2 pF on the data pins make the data change before the clock edge that
       should capture it.
     - medium
     - The output registers run on a clock one core cycle later than the
       forwarded clock, so data changes 8.51 ns after each out_clk rising
       edge.
     - bench ``out_timing``; ``make output-bus``
       (``flow/report_output_bus.tcl``), since sign-off loads every pin with
       10 pF: out_clk at 10 pF and the data pins at 1 pF (the smallest load
       of the pad's tables), and the reverse, one corner a session with 5 %
       derates, run by ``make signoff``. On the release database with
       sign-off's extraction (release-1) it gave hold +7.443 ns at the fast
       corner and +6.640 ns at the slow one, and setup +7.151 ns (data at
       10 pF). ``make output-bus-same-edge`` launches the data on out_clk's
       own edge and fails as it must on the same database (hold -1.067 ns
       fast, -1.870 ns slow).
   * - 14
     - spi_miso was always driven, so the chip could not share an SPI bus.
     - medium
     - spi_miso uses the three-state 16 mA pad, enabled only while spi_cs_n
       is low and rst_n is high.
     - bench ``spi`` (MISO high impedance while deselected)
   * - 15
     - A leaner clock tree held only to the sign-off's 150 ps clock slew could
       leave many register clock pins between 120 and 150 ps at the typical
       corner, and the ECO buffers every pin above 120 ps after hold is
       closed, with a reroute of each.
     - high
     - The tree is held to 120 ps at the typical corner on the placement
       estimate and 150 ps at sign-off, and the ECO's clock-pin count is
       reported against release-1's 7.
     - run tree-1 (no register clock pin above 0.12 ns at the typical
       corner, worst 0.079 ns); run release-2 (in its second to fourth
       attempts the ECO listed no clock pin, against release-1's 7; worst
       clock-pin slew 72.5 ps in the second and 77.6 ps in release 1.1's
       fourth attempt at sign-off)
   * - 16
     - Trees judged with both corners loaded see false hold misses of up to
       1.66 ns from clk_core into out_clk_int, so the hold-cell count mixes
       in cells added for them, and a longer out_clk_int tree below the
       divider could eat the real +0.31 ns margin unseen.
     - high
     - Setup is judged at the slow corner and hold at the fast corner, each
       in a session of its own, with those paths listed apart; the repair
       after the tree holds them out from the start, and a fast-corner
       session repairs them (``flow/out_clk_hold.tcl``).
     - run tree-1 (+0.170 ns after that repair; delay cells 1,891 against
       2,026); run release-2 (third attempt, whose tree release 1.1's fourth
       attempt kept: +0.217 ns after that repair; hold at sign-off's fast
       corner +0.061 ns in both modes in the third and fourth attempts,
       after the shift-mode repair was made again on the global routes; the
       second attempt had missed shift-mode hold by 0.060 ns; 2,052 delay
       cells against release-1's 2,273)
   * - 17
     - A fix of the long nets changes the routes, so release-1's extraction
       cannot judge it, and a net that the estimate reads 20 % low at
       235 fF extracts at 282 fF and is still listed.
     - high
     - Each candidate is screened at global route with the bar set by the
       measured ratio, and accepted only on a trial detailed route whose
       extraction lists at most 50 drivers above 240 fF or 1.9 ns; the run
       time is judged by the ECO's share of the flow within one run.
     - run closure-3 (cause and screening; trial-2 listed 59 drivers on
       its extraction, trial-5 45); run release-2 (51 drivers in the second
       attempt's round and 85 in the third's, whose split session routes
       the whole chip again after the split; the third attempt's round left
       one register at 340.8 fF, and the ECO now runs a second confined
       round, which listed 11 in release 1.1's fourth attempt; the aim of
       one round of at most 50 is missed, best 45 in trial-5; the ECO
       stage took 46 of the flow's 146 minutes against release-1's 171 of
       304)
   * - 18
     - The core sized from the netlist times a fixed 1.20 and stepped by
       30.24 um (about 1.6 points) returns the same 2,056 um core whatever
       the recovered area, and cannot land in 53.0 +/- 0.5 %.
     - high
     - ``scripts/core_side.py`` sizes from a full run's final cell area
       (``flow/cell_area.toml``) and steps the height by rows and the width
       by sites (about 0.2 points); the final floorplan check holds 53.0
       +/- 0.5 %.
     - run outline-1 (placement and global route); run release-2 (final
       floorplan check: 53.05 % in the second attempt, 52.98 % in the
       third and in release 1.1's fourth)
   * - 19
     - A total-power acceptance of "below 71.7 mW by the clock's saving less
       any rise elsewhere" holds for any result.
     - medium
     - Total power at most 71.7 mW less the clock's saving plus 0.5 mW, and
       every group's change explained.
     - run tree-1 (at the tree stage every other group fell); run release-2
       (second attempt: 59.27 mW against 58.63 mW, the scan_out pads rose by
       1.25 mW; third attempt, with the scan_out pads held low by test_mode
       in function: 57.48 mW against 58.60 mW, met; release 1.1's fourth
       attempt: 57.47 mW against 58.59 mW, met, every group's change in
       the run record)
   * - 20
     - A trial change on a branch edits ``rtl/`` and ``tb/``; every stage is
       keyed on the RTL's content, so ``make`` places the changed RTL again
       and the metal-only trial starts from a base that already holds the
       change, and the edited bench fails the lock check.
     - high
     - The change is a patch (``eco/NAME.patch``) that the ECO flow applies
       to a copy in its own build folder; the base's stages are keyed on
       ``rtl/`` and the ECO's on the patch, and a base from another
       checkout is taken as it stands (``ECO_BASE_CHIP``).
     - the patch applied to a copy with ``rtl/`` and ``tb/`` unchanged
       (lock check passes); ``make -n`` of the ECO stages in a checkout
       whose base is built lists no base stage
   * - 21
     - Spare gates set dont-touch keep their supply pins open, since every
       later ``global_connect`` skips dont-touch cells; the grid, floorplan
       and LVS checks fail, and rewiring a dont-touch cell stops with
       ODB-0370.
     - high
     - The spares' supplies are connected before the mark is set; the ECO
       clears the mark on each spare it takes, rewires it and sets it again.
     - floorplan check "spare cells" on spares-2's placement (1,848 spare
       cells, none off VDD or VSS); the apply step on trial placements
   * - 22
     - At 52.98 % only about 2.2 % of added cell area fits below 53.5 %, and
       ``scripts/core_side.py`` sizes from the synthesized netlist and a
       growth measured without spares, so it returns the same core.
     - medium
     - The sizing adds the groups' area (``spare_groups`` times a group's
       area from the mix); the core became 2,048.64 um and the die 2,811 um
       (at most 2,820 um).
     - spares-2 (placement at 50.8 %, before the tree and repair); the
       final utilization is the release run's
   * - 23
     - About 65 groups of free-running spare flops need new tree leaves and
       add an estimated 0.75 to 1.05 mW against 1.12 mW of margin.
     - medium
     - Each group's flops behind a spare clock gate, enable and test enable
       on scan_en (a tied-low enable made the timer read the gated clock as
       constant, spares-1); the gates kept off the tree builder and joined
       to existing leaves of clk_core's trees after the tree; clock network
       at most 12.6 mW, total at most 58.0 mW.
     - spares-1 (early check), spares-2 (the builder's own gate tree: 4.9 mW
       more at the tree stage), spares-3 and spares-4 (leaves of other
       clocks; leaves of the ungated tree alone too far), spares-5 (gates on
       existing leaves of clk_core's trees: 0.32 mW more at the tree stage,
       18 more tree buffers, worst clock pin 81 ps); the release run's
       sign-off power
   * - 24
     - The patch's route moves neighbours and clock trunks as well, which
       the frozen check does not compare, against margins of 0.061 ns
       (hold) and 0.2 ns (bank clock pins).
     - medium
     - The changed nets are routed in a scratch session where every other
       net is special wiring of its own shapes; the wiring is spliced back
       and every other net's DEF entry compared; the whole chip is timed in
       both modes at three corners before the sign-off.
     - the routing step on copies of release-2's final database (four test
       changes, no other net changed)
   * - 25
     - Two spare tie nets (``spare_28_low_2``, ``spare_45_low_2``) are routed
       and joined but extract with partial parasitics, in OpenROAD's
       extraction and the sign-off's, so the release run's parasitics check
       would fail.
     - high
     - Cause: the router recorded first the tie cell's Metal2 run, which
       starts at a junction of four sections and a Via1; the same shapes in
       another path order extract whole. The final stage lists the partially
       annotated nets, records their paths again with the first one last and
       stops the flow if any net is still partial
       (``flow/wire_order.tcl``); each tie cell is placed beside the gates
       that it holds (mean tie-to-load distance after legalization 28.94 to
       9.01 um).
     - ties-1 (spares-5's routed and spares-2's final database: 2 nets
       listed, 0 partial after; the check stops on the database as routed);
       release-3's first attempt (0 partial nets on its routed database
       before any reordering, 0 listed in the final stage, sign-off
       parasitics 3 of 3)
   * - 26
     - The metal-only route cannot reach a taken spare's pins under held
       wiring: metal-1 ended with 4 Metal2 shorts between new nets and held
       wires (a register-tree leaf, a search net) beside the spares' pins.
     - high
     - The mapping takes a spare only if every access point of its mapped
       pins is clear of other nets' held Metal1 and Metal2 wiring
       (``scripts/eco_access.py``, each candidate reported); only where no
       spare of a master within 200 um passes is a held signal net, never a
       clock-tree net, released, listed with its reason, routed with the
       changed nets, counted among the nets rerouted and timed with the
       whole chip.
     - metal-2 (spares-2's final database: 25 candidates, 10 rejected, 2
       nets released, 41 nets routed with 0 router violations); the trial
       on the release run's base
   * - 27
     - clk_core's port skew at the scan ports, failed in spares-2 (func
       1.198 ns against 0.5 ns, shift 1.465 ns against 1.2 ns), was not
       judged on the tree that replaced spares-2's.
     - high
     - Read on spares-5's tree with the sign-off's method: func 0.338 ns
       (spares-2's miss came from the builder's tree for the spare clock
       gates, since removed), shift 1.2003 ns, a miss: the out_clk_int test
       clock mux took clk_core near the top of its tree, and one of its
       registers ends chain 7, 1.200 ns early. A step after the tree moves
       the test input of such a mux to the net of clk_core's register tree
       that brings its scan port registers nearest the mean
       (``flow/test_clock_inputs.tcl``).
     - skew-1 (spares-5 with the mux's input moved: shift 1.2003 to
       0.378 ns, func unchanged); release-3's first attempt (the step moved
       the out_clk_int mux's input; clocks 19 of 19, clk_core's port skew
       0.364 ns in func and 0.392 ns in shift at the slow corner)
   * - 28
     - Cells that the repair and the ECO add after the spare groups are
       placed can land in rows that global placement left empty, beyond
       200 um of every group: 27 in release-3's first attempt (213 to
       394 um), which failed the spare coverage check.
     - high
     - The group placement also covers a 20 um lattice of the free rows
       within 195 um of a group (9 more groups on that attempt's global
       placement, 75 in all).
     - release-3's first attempt (the failure; the 27 places within 119 um
       of the new groups before legalization); release-4's spare coverage
       check (74 groups, worst 170.4 um)
   * - 29
     - The four-state bench checked scan_out from a fixed shift cycle 831,
       release 1.1's chain length; with the spare flip-flops on the chains
       they hold 847 and 848 cells, and registers without reset shift
       unknown bits out until cycle 844, so the shift run failed on the
       scan outputs.
     - medium
     - The spare flip-flops stay on the chains so that a fix keeps its
       test coverage. The bench now takes the longest chain's length in
       cells as ``+chain_length=N`` and checks scan_out from that shift
       cycle, and ``scripts/fourstate.py`` passes the longest chain that it
       traces in the netlist (0 for the RTL), failing when a chain cannot
       be traced.
     - release-3's first attempt (FOURSTATE FAIL in shift, 49 errors on
       scan_out[0], [3], [5] and [7]); release-4 and release-5 (chains of
       853 and 854, 38 errors on scan_out[0] and [7]); release-5's
       hand-off netlist with the bench that takes the chain length (N = 854, both runs
       pass, scan_out known from cycle 851 at the latest); release-6's
       ``make signoff`` (chains of 875 and 876, N = 876, both runs pass,
       scan_out known from cycle 873 at the latest); release-7's
       ``make signoff`` (chains of 876 and 877, N = 877, both runs pass);
       the script fails on a copy with one chain link cut
   * - 30
     - A direct path at bin 236 (strongest on channels 0 to 3) and its echo
       36 samples later (strongest on channel 4): acquisition slipped the
       strongest pick, the echo, to bin 16, the direct path was then held at
       bin 236 and its window held the next symbol, and 63 to 89 % of the
       decisions after lock were right.
     - high
     - Acquisition slips the earliest of the channels' first picks, the one
       after the widest circular gap, which is the earliest arrival while
       the first picks span less than 128 samples (specification,
       Acquisition and tracking); row 33 covers wider spans.
     - ``tb/regress`` run ``early_arrival`` (fails on the RTL before the
       change with 25 errors); detector unit vectors; release-4; bench
       ``out_timing +case=startup_spread`` (earliest first pick on channel 7
       alone)
   * - 31
     - Three ADC interface resets, or three frames cut by early strobes,
       lose 3 to 6 samples: dmin falls to 10 to 13, the timing loop acted
       only for ``|dmin - 16| <= 2``, and lock never returned.
     - high
     - The loop repeats for every dmin below 16, drops within two bins
       above it, and judges the block after a request by dmin moved by the
       pending correction, so it corrects one sample a block. Row 34
       covers losses of more than 16 samples.
     - ``tb/regress`` runs ``lost_samples`` (control, cut and the
       model-checked ``loss_drift``; lock back within 10 block periods)
   * - 32
     - Two broken ADC frames in a row (cut after 9 words, then after 2)
       fired the input writer's assertion ``word_overflow``: a cut frame's
       samples are written again at the same address by the next frame.
     - low
     - The assertion allows a push that replaces a pending word of the
       same address; the data was right before and after.
     - ``tb/regress`` run ``cut_frames`` (every packet against the model)
   * - 33
     - Two arrivals 130 to 220 samples apart from start-up (A the strongest
       of all, B s samples later): the widest gap of the first picks ends
       at B, since the first picks of one block cannot tell s from 256 - s
       in the other order, and both lie within the supported spread. B was
       slipped to bin 16 and A held at bin 272 - s, one symbol ahead, and
       13 to 22 of 41 decisions after lock were right when A and B were
       the strongest on different channels.
     - high
     - A symbol alignment check compares each held arrival's decision with
       that of the earliest compared arrival. An arrival that decides the
       reference's symbol one block early in four blocks with no block
       against it is the earliest arrival: the detector slips it to bin 16
       and starts tracking again. Lock waits until every held arrival has
       been compared in six blocks with no arrival ahead (specification,
       Acquisition and tracking).
     - ``tb/regress`` runs ``wide_spread`` (cases a, b, c and c with
       drift; all four fail on the RTL before the change, 36, 27, 8 and 14
       errors); the model's 12 draws of cases a to c with s from 130 to 220
   * - 34
     - More than 16 samples lost after lock (14 to 20 ADC interface resets,
       or a stretch of 25 to 54 frames without strobes): the earliest
       arrival moved past bin 0 into bins 240 to 255, which tracking
       ignored, or far above bin 16, the later arrivals were still picked,
       and lock never returned.
     - high
     - Tracking picks every bin and never holds a pick from bin 242 on;
       such a pick more than 225 bins after dmin marks an arrival before
       the origin and keeps lock low. Six blocks of the timing loop without
       a held delay, with ``e > 18`` or with such a pick return the
       detector to acquisition, whose slip and alignment check place the
       earliest arrival at bin 16 again. An arrival at bin 240 or 241 is
       held (row 35).
     - ``tb/regress`` runs ``long_loss`` (four of five fail on the RTL
       before the change); the model's losses of 14 to 60 samples with
       echoes 8 to 128 samples late
   * - 35
     - A loss of 31 or 32 samples with an echo as many samples after the
       earliest arrival: the earliest arrival lands at bin 240 or 241,
       which is neither held nor picked, and the echo at bin 16.
     - low
     - Tracking picks bins 240 and 241 and holds them (the last bin held
       is 241). An arrival held there is either a late arrival at the end
       of the supported spread or one 31 or more samples before the one at
       the origin; the symbol alignment check slips it to the origin when
       its window holds the next symbol, and loss of timing returns the
       detector to acquisition when it is the only arrival held. A slot
       held from bin 240 on needs ``A = 0`` and ``C = 6`` for lock even
       while lock is high, and a pick that takes a slot with a new
       reference returns the slot's ``C`` to 0, so lock falls before such
       a lane adds the next symbol to a decision.
     - ``tb/regress`` runs ``first_arrival`` (32 and 31 samples lost with
       echoes 31.52 to 32.87 samples late; three of five fail on the RTL
       before the change, all five pass); bench ``delay_limit`` and the
       model's 48-block run of it (echoes held at bins 240 and 241 with
       lock)
   * - 36
     - The core ring's two 10 um TopMetal2 lines stood 4 um apart and the
       topmost 6 um TopMetal2 strap 4.52 um from the inner ring: three
       breaks of TM2.bR (5.0 um beside a line wider than 5.0 um over a run
       of more than 50 um) at x 1,408.32 um, y 363.78, 2,441.84 and
       2,456.10 um, which the kit's deck does not report between two wide
       lines.
     - medium
     - The rings stand 6 um apart and 8 um off the core
       (``flow/pdn.tcl``), and the project's deck
       ``signoff/decks/topmetal2_space.drc`` judges the rule; the
       sign-off's DRC check runs it on the final GDS.
     - ``make topmetal2-cases`` (eight case layouts, four of which must
       give markers) and ``make topmetal2-floorplan`` (3 markers on the
       floorplan before the change, 0 after; run topmetal2-1), both in
       ``make test``
   * - 37
     - Under drift of half a sample a block the timing loop repeats a
       sample about every second block, and a held arrival then stands
       two bins from its own confirmed pick; the tracking update took it
       for a new arrival and returned the slot's ``C`` to 0, so lock,
       which needs ``C = 6`` in every held slot, rose late or never.
     - medium
     - A confirmed pick two bins from a held delay replaces it and keeps
       the slot's counts ``A`` and ``C``; its reference becomes invalid.
       Only a pick that takes a slot as a new arrival returns ``C`` to 0
       (specification, section "Acquisition and tracking", step 3; the
       model, the RTL and the case alike).
     - ``tb/regress`` runs ``drift_lock`` (lock within 24 block periods
       and held; fails on the RTL before the change, passes after); the
       case ``drift_lock`` checks the model's lock by block 20

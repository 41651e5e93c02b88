.. ===========================================================================
.. design_review.rst : faults found in the plan, with fixes and tests
.. ===========================================================================

=========================
Matane-RNC design review
=========================

1 Result
========

The plan of the block was checked before any design work, from the
requirements and the plan alone. Concrete cases were worked through it, its
budgets were recomputed, and only faults that a failing case could show were
kept. The first check found twelve faults (DR-01 to DR-12). Their fixes
changed the architecture, so the changed plan was checked again in the same
way, which found six more (R2-1 to R2-6). Every fix is part of the
specification. Faults found later in the RTL and the flow are listed after
them (I-01 to I-16). The change of the clock plan for run R10 (delay chains
on early clock gates and leaf buffers, section 8.1 of the specification) was
checked in the same way before its first run, on the probe databases of the
R09 placement, which found seven faults (C-01 to C-07). The delay cells and
the split of long branches added to the macro clock branches after run R10
were checked the same way, on probe databases of the R09 placement with and
without them, which found four more (C-08 to C-11). In that check the hold
at the delayed macros' inputs and the setup of the paths that they launch
showed no fault.

The table below lists each fault with its failing case, its severity, the fix
and the test or run that covers it. A serious fault breaks function, a target
or a sign-off condition, and a moderate one gives a wrong result only in a
corner case or costs margin. The state is that of the test or run on the
current RTL and flow, and names the bench run (by its test plusarg), the unit
testbench or the flow run. The bench's twelve runs all pass on the current RTL,
and so do the fetch unit testbench at 16 entries and the core test. A row stays planned, with
the stage that will give it, while its test or run does not exist. Protocol
cases P1 to P8 are the directed tests of the document Miss, fill and window
protocol models, section 8.

The RTL assertions run in every RTL run of the bench as well as in the unit
testbenches, because Verilator 5.046 compiles assertions unless it is given
--no-assert, and the sign-off builds the bench without it. The bench turns
them off from time 0 until both resets have acted once, since from a random
start they would judge undefined state. Checks that need the window's and
the fetch unit's internal signals are bind modules in tests/checks, because
the RTL is frozen. They run in the fetch unit and core tests only, since the
sign-off bench may not reach inside the design and also runs on netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 20 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - Parked rays were activated only when another ray completed. After a
       reset no ray is active, so the first launch parks and waits for a
       completion that never comes.
     - serious
     - A launch inserts its root at once while fewer than
       ``WINDOW_ENTRIES`` rays are active. The oldest parked ray is activated
       in any cycle with room and a free stack read.
     - Bench run: reset, one ray on a one-node tree, completion expected
       within a watchdog bound.
     - passes: bench run test=basic
   * - DR-02
     - Result credit was taken per group, five records a ray, from 32
       records. A group of 24 rays on one cold root needs 120 and never
       issues. Taken per ray, 32 records allow only six rays in flight.
     - serious
     - Five credits a ray at its decision slot, unused credits returned at
       the sort stage with a bypass, queue of 40 records.
     - Bench runs: 24 rays on one root with a 200-cycle fill latency, every
       completion expected. A leaf-heavy sustained run measuring node tests
       per cycle.
     - passes: test=misses (24 rays, 200-cycle fills, and the leaf-heavy
       run: 3.29 records per node test, 0.994 records a cycle on the result
       port)
   * - DR-03
     - The 13-cycle next-fetch figure held only for the first ray of a group.
       A group of three gave 13, 15 and 17 cycles from the group's issue.
     - serious
     - A ray's window issue is its group's decision. The first ray meets 13
       cycles, and each later ray waits two cycles for every ray ahead of it,
       which is counted as contention.
     - Bench assertion of at most 13 cycles on a lone ray. Directed group of
       three expecting 13, 15 and 17.
     - passes: bench run test=latency
   * - DR-04
     - A stack-top read and a push met on one single-port stack macro. A ray
       reissued after a loop of odd length read macro 3 in the cycle in which
       another ray pushed into it.
     - serious
     - Decisions only in even cycles. Every macro reads on one parity and
       writes on the other, and launch and activation accesses take free
       slots.
     - Assertion in every SRAM wrapper that a read and a write never meet.
       Directed two-ray case.
     - passes: test=protocol. Tag and data wrapper assertions pass in the fetch unit test
   * - DR-05
     - Issued entries were left out of the insert match, so one line could
       hold two entries. With two matches, a one-hot encoder turned entries 3
       and 5 into entry 7.
     - serious
     - One entry per line in every state. Entries stay allocated while issued
       and streaming and take merges. Decisions in consecutive slots never
       name one line.
     - Directed insert in the cycle of its line's decision and the next
       (protocol cases P5 and P7). Assertions that the match vector is at
       most one-hot, that a line has one entry, and on consecutive decisions.
       Protocol model.
     - passes: test=protocol, fetch unit P5 and P7 with the window assertions, protocol models
   * - DR-06
     - Fills owed across a core reset landed on the wrong line. After a
       reset between the two beats of line A, A's high beat was written as
       the low half of the next miss.
     - serious
     - The L2 channel is reset by core_rst_n too, so no fill is owed across a
       core reset. The interface and the integration notes state it.
     - Core reset in each cycle of a pending miss and of a two-beat fill, with
       the bench's L2 model reset alongside, then every cached line compared
       with memory (protocol case P1). Protocol message model, with the
       expected counterexample when the channel is not reset.
     - passes: test=core_reset, fetch unit P1, message model
   * - DR-07
     - The register bridge could perform a write twice. A core reset cleared
       the acknowledge while reg_req was still high, and the core performed
       the write again. A read could return mixed bits.
     - moderate
     - The bridge's core half is not on the core reset. It is cleared by the
       handshake and by the synchronized cfg reset. A served request keeps
       its acknowledge and data, and a new one waits for the tag walk.
     - Core reset at each core cycle of one read and one write handshake:
       one acknowledge per request, read data old or zero, registers at reset
       values.
     - passes: bench run test=reg_reset
   * - DR-08
     - A synchronous reset cannot reach flip-flops behind a closed clock gate.
       A slot whose state was gated kept its busy flag through a reset, and
       its next launch was dropped as a busy-slot error.
     - serious
     - Every clock-gate wrapper ORs its domain's synchronized reset into the
       enable.
     - Gate-level simulation from random starts. Reset in mid-traffic, then
       launches to all 256 slots with no busy error and no stray record.
     - passes: test=core_reset, and the gate-level runs of every bench test
       on both netlists in the sign-off of run R14, from random starts
       (commit d6223a5)
   * - DR-09
     - Clocking the macros 40 ps ahead of the register mean could not fit.
       The farthest macro clock pin is about 380 um from the corner, about
       335 ps at SS, so the register mean would need 375 ps against the
       350 ps limit, and the offset left too little of the 80 ps skew.
     - serious
     - No offset. The macro clock pins are fed from their own branch,
       balanced to the register mean within 15 ps, and every gated net is
       balanced. Insertion budget 300 ps at SS with 50 ps kept, skew target
       50 ps.
     - Post-tree script at SS and FF reporting every macro clock pin and
       register group against the mean. The sign-off clock figures.
     - open: insertion 343.4 ps and skew 76.5 ps at SS (254.7 and 66.4 ps at
       FF), within the 350 ps and 80 ps limits but not the 300 ps budget or
       the 50 ps target. Every macro clock pin is within 15 ps of the register
       mean (-11.1 to +11.0 ps at SS, -14.4 to +5.4 ps at FF). Run R14, own
       clock check (commit d6223a5)
   * - DR-10
     - Hold buffers exceeded 10% of the cell area. About 1,900 macro inputs
       need about 53 ps of padding at FF under B0 rules. Four BUFx2 each,
       with the platform's don't-use list, come to 553 um2 before shift-mode
       repairs, against a cap near 610 um2.
     - serious
     - Hold repair uses the HB1xp67 to HB4xp67 delay cells. The specification
       keeps a hold-area budget by location.
     - Script summing the hold-repair cell area after A0 and after B0 against
       10% of the cell area.
     - passes: hold cells 3.13% of the cell area in A0 (run R14, commit
       d6223a5) and 3.11% in B0 (B0 on R14, flow of commit cb3e042, own
       check)
   * - DR-11
     - B0 could not stay within 4% of the cells if A0 closed at 120 ps. A
       typical flip-flop net slews 90 to 115 ps at SS, so fixing one in four
       of 8,000 such nets uses the whole B0 allowance.
     - serious
     - The A0 flow repairs data-net transition to 80 ps while A0 is signed
       off at 120 ps. B0 carries the hold work, planned at 2.5% of the cells.
     - On the routed A0 database, count nets slewing 80 to 120 ps and hold
       endpoints short at 10 ps uncertainty. The B0 change-count script.
     - passes: A0 precheck 353 changes against 5,081 (run R14, commit
       d6223a5). B0 on R14 changed 1,520 cells against 5,081 in its
       sign-off's goal (flow of commit cb3e042)
   * - DR-12
     - The core was sized for 6,100 um2 of cells, but the planned storage
       alone is about 8,000 flip-flops (2,900 um2). With the pipeline
       flip-flops the cells come to about 7,900 um2, 56% utilization in the
       planned outline.
     - moderate
     - The core is sized at the first synthesis for 52%. The specification
       gives the formula and the current estimate.
     - The CI floorplan check of utilization. Flip-flop and cell counts of
       the first synthesis in the run records.
     - passes: 52.36% at the floorplan against 52 +- 1% (run R14, own check,
       commit d6223a5), counts in R01 and R03
   * - R2-1
     - A fill could replace a line in the data macros while later rays of a
       group were still to read it there, so those rays were tested against
       the new line.
     - serious
     - The data macros are read once a decision into a line register, which
       holds the line until the group's last ray has taken it.
     - Directed run in which a fill replaces the way of a streaming group,
       records compared with the model (protocol case P6). Assertion that the
       line register is not loaded again before the group's last ray has
       passed cycle 5. Protocol cycle model.
     - passes: test=protocol and fetch unit P6, cycle model. Line-register
       check (tests/checks, bound into the fetch unit and core tests)
   * - R2-2
     - On overflow the oldest stacked entry was dropped, but the oldest entry
       is not always the farthest, so a near subtree could be lost while a
       far one stayed.
     - serious
     - Each active ray keeps the keys of its stacked entries in a distance
       table, and overflow drops the largest keys, with fixed tie rules.
     - Directed overflow in which the oldest entry is the nearest, records and
       restart flag compared with the model. Random deep-tree runs against the
       model.
     - passes: test=errors, test=random (seeds 11 and 12)
   * - R2-3
     - A streaming group that kept gaining rays could keep the tester to its
       line and starve every other waiting line.
     - serious
     - While other entries wait, a ray that merges into a streaming entry goes
       to a held list, and the entry returns to waiting as the youngest once
       its streamed rays have entered.
     - Directed case in which a ray merged into a streaming line is held and
       decided after the waiting line (protocol case P4). Run that feeds one
       line without pause while another waits, with a bound on that wait.
       Assertion on held merges, because the protocol model is too small to
       reach this case.
     - passes: fetch unit P4, bench run test=order (waits of 21 to 35
       cycles against bounds of 54 to 58, with the stream in window entries
       0 to 7), held-merge and oldest-first checks (tests/checks) in the
       fetch unit and core tests
   * - R2-4
     - New launches could go straight into the window whenever there was room,
       so parked rays could be overtaken without end.
     - serious
     - Every launch parks while any ray is parked, and parked rays are
       activated oldest first.
     - Run with launches continuing while rays are parked, checking that
       parked rays are activated in launch order and within a bound.
     - passes: bench run test=order (339 chain rays on 64 slots complete in
       launch order, longest 916 cycles against a bound of 1,242)
   * - R2-5
     - B0's hold work had no margin in A0 and could exceed the 4% cap on
       changed cells.
     - serious
     - The A0 flow repairs hold at macro inputs and on scan paths to the B0
       uncertainty of 10 ps, and a trial B0 count runs before A0 is frozen.
     - A0 hold reports at 10 ps on macro inputs and scan paths. Trial B0
       change count against 4% of the cells.
     - passes: B0 precheck of 353 changes against 5,081 on the signed-off
       A0 database, with no hold endpoint short at 10 ps uncertainty (run
       R14); B0's repair there made 1,488 changes and its swap stage 34
       more, 1,520 in the B0 sign-off's count (record of B0 on R14)
   * - R2-6
     - Software could not tell when an invalidate-all had taken effect.
     - moderate
     - The write to CONTROL.invalidate is acknowledged only after the walk has
       ended, and launches are held meanwhile.
     - Invalidate with rays active: acknowledge only after the walk, ray_ready
       low during it, and every earlier line missing afterwards.
     - passes: bench run test=errors
   * - I-01
     - The fill victim was the first way from the replacement pointer shared
       by all sets, even in a set with invalid ways. The pointer moves with
       the fills of every set, so it evicted valid lines of sparse sets while
       their invalid ways stayed empty, and those lines missed again. The
       warm workload held the sustained rate above 2.0 cycles per node test.
     - serious
     - The victim is the first invalid way of the set that no ready entry
       needs, else the pointer's first way that is not needed. The valid bits
       are kept in flip-flops beside the tag macros.
     - Fetch unit test of a sparse-set warm pass with no miss, which fails on
       the earlier RTL. P3 from a full set for the pointer path. Bench run
       test=workload for the rate.
     - passes: fetch unit test (sparse, P3). test=workload gives 2.0000 cycles
       per node test
   * - I-02
     - The register bridge's served flag, which crosses to cfg_clk, was a
       decode of the bridge's state register. A glitch between states could
       be sampled by the synchronizer as a false acknowledge.
     - serious
     - The flag is registered in a flip-flop of its own in the core_clk half.
     - Bench run test=reg_reset for the handshake across resets. A structural
       check that every synchronizer input comes from a flip-flop.
     - fixed in RTL, test=reg_reset passes. Structural clock-crossing check
       passes in the sign-off of run R14 (commit d6223a5)
   * - I-03
     - The first synthesis, at 24 window entries, gave 103,982 logic cells
       against the plan's estimate of 50,000 (run R01), so the core grew past
       the planned outline.
     - moderate
     - ``WINDOW_ENTRIES`` set to 16, the end of the accepted range nearest the
       estimate. The core is sized from the synthesized area. The tester
       alone takes about 70,000 cells in its own trial synthesis, against
       the 20,000 of the plan, and sets the count.
     - Cell counts of each run. The CI floorplan check of utilization.
     - open: 113,907 synthesized cells in the sign-off's count and 127,035 in
       the final database (run R14, commit d6223a5)
   * - I-04
     - Global placement stalled for over 40 minutes in the resizer on the scan
       enable net (16,533 pins with no buffer), because its Steiner tree was
       rebuilt after every added buffer (run R01).
     - serious
     - The synthesis buffers are kept, and the scan stage builds the scan
       enable tree, 32 loads to a buffer.
     - Placement runs to completion.
     - passes: runs R02, R03 and R04
   * - I-05
     - Setup fails at SS after placement, in the tester's plane and exit
       paths (-482 ps in run R02) and in the stack unit's compare of stored
       keys (-128 ps in run R04). Both are logic depth, not wire.
     - serious
     - Tester reworked (Booth multiplier, one alignment window per axis),
       which gave -218 ps in run R04. Later tester changes (radix-8 Booth,
       roundings as low addends, Kogge-Stone carry trees) give +113 ps in
       the tester's own trial synthesis with ideal wires. The stack unit now
       registers its stored-key compares in cycle 9, with +527 ps in its own
       trial synthesis with ideal wires. Run R05 placed the tester change.
     - Placement timing report by unit in each flow run.
     - passes: setup at SS +5.2 ps in the sign-off of run R14 (commit
       d6223a5), against -27.4 ps in run R09
   * - I-06
     - The tester's kept carry-tree nets that are constant left 2,319
       unloaded buffers on one tie cell. The tie net had 2,380 loads and
       slewed at 35 ns, which failed 4,646 pins in sign-off (run R07).
     - serious
     - The floorplan stage deletes unloaded buffers and ties, and global
       placement gives every constant load its own tie cell.
     - Sign-off electrical check on the next routed run.
     - passes: no pin over the 120 ps limit in the sign-off's electrical
       check of run R14 (commit d6223a5)
   * - I-07
     - Synthesis folded the window's unpacked per-entry register arrays into
       two 32-bit memory words, so the sign-off could not pair 5,659 of
       14,590 registers with the RTL (run R07).
     - serious
     - The window declares those registers as packed arrays.
     - Sign-off RTL check on the next routed run. Lockstep run of the old
       and new window RTL.
     - passes: sign-off RTL check of run R14, 7 of 7 items, with 8 of 47,199
       compare points resting on random cycles (commit d6223a5). Lockstep of
       4 x 400,000 random cycles shows no output difference
   * - I-08
     - Abutted stacked macros left six M4 spacing errors at the lowest
       read-data pin of each upper macro (run R07).
     - moderate
     - Stacked macros stand 1.008 um apart.
     - Sign-off routing check on the next routed run.
     - passes: 0 router markers, and the sign-off's routing and drc checks
       pass in run R14 (commit d6223a5)
   * - I-09
     - Gate clones were split by count alone. One clone drove 17 registers
       over 90 x 80 um, and clock pins slewed at up to 91 ps at TT against
       the 60 ps limit (run R07).
     - serious
     - Clones take at most 12 registers within 20 um.
     - Sign-off clock-pin slew, own clock-tree slew item.
     - passes: clock-pin slew 42.3 ps at TT (sign-off) and clock-tree slew at
       most 104.2 ps at SS and 101.0 ps at FF (own clock check), run R14
       (commit d6223a5)
   * - I-10
     - The ECO stage added its clock repeaters and then repaired timing on
       the SPEF of the route before them, in which the edited tap nets kept
       their old branches. On R12 the repeater on the bank 0 data branches
       took 38.5 ps off the wire to ``clkbuf_leaf_84_core_clk`` once routed,
       the line register launched 36.8 ps earlier than the repair had seen,
       and hold at FF missed by 15.4 ps into the tester (run R12).
     - serious
     - A clock ECO stage of its own edited the tree on the extracted route,
       and was routed and extracted before the timing ECO repaired on it.
       Delay cells of the timing ECO go beside their units, so that the tap
       nets keep their shape. From run R15 on there is no clock ECO: the
       tree stage mends the tree, the global-route stage checks it, and
       the ECO adds only macro delay cells beside their buffers, timed
       before they are kept (specification, sections 8.4 and 8.5).
     - Final report and sign-off hold at FF after the full route.
     - passes in run R14 (final report and sign-off, commit d6223a5): hold at
       FF +5.5 ps in func and shift, with no threshold swap needed after the
       trims. The worst hold end moved from the ray store to a tester operand
       register
   * - I-11
     - The clock-tree stage left two registers on fifth-level branch nets,
       beside leaf buffer inputs. One arrived 17.0 ps before any other sink
       and set the skew at SS (93.3 ps); the other, at the end of a long
       branch wire, slewed 60.247 ps at TT. The timing ECO's delay cell on
       the ray store, chosen on the clock ECO's extraction, left it 16.5 ps
       late (run R13).
     - moderate
     - A clock trim stage after the marker stage moved every register on a
       net that drives tree buffers below the nearest of them, and removed
       a late macro's delay cell where that brought it nearer the mean and
       within 15 ps. From run R15 on the tree stage makes the branch-sink
       move itself, and no stage removes a delay cell after routing
       (specification, section 8.4).
     - Own clock check and the sign-off's clocks check on the final
       database.
     - passes in run R14 (own checks): skew 76.5 ps at SS and 66.4 ps at
       FF, macros within -14.4 to +11.0 ps, ray store -6.6 ps at SS
   * - I-12
     - B0's route removes every signal wire and routes the design again, so
       nets that the repair never touched change too. On R13 and R14 the
       same nets (two BUFx2 drivers of long wires, an AO221 driver in the
       result bank, two inverters) came out at up to 94.6 ps after the
       repair had seen them under 76 ps, and setup lost 2.1 to 3.4 ps
       (records of B0 on R13 and R14).
     - moderate
     - A swap stage on the route's own extraction: threshold swaps for
       transition, setup and hold, which keep every wire, and the change
       count taken again (specification, section 11.1). A net whose driver
       is already SLVT goes to a resize stage that grows the driver into
       empty sites over its own wires, or failing that to a reroute stage
       that resizes it and routes its nets again.
     - B0 final stage figures and the B0 sign-off.
     - fixed on R17: the swaps took 22 of the route's 29 nets over 80 ps
       under it, the resize stage six more over their own wires, and the
       reroute stage the last with no marker, so B0 on R17 has no data net
       over 80 ps (worst 79.99 ps at SS, record of B0 on R17, flow of
       commit a715be4). On R14 three nets had stayed at 82.2 to 82.7 ps,
       as every reroute after resizing their drivers held 32 markers
   * - C-01
     - One BUFx4 stage was taken as 18 ps, but it is about 21 ps at SS and
       13 ps at FF. Rounding gave 2 stages for a 27 ps shortfall, so the
       units with 2 stages went from -30.4 to +10.1 ps against the mean and
       those with 3 from -39.3 to +20.8 ps.
     - moderate
     - One stage for each 21 ps of the shortfall.
     - Clock arrival table by depth of run R10 (clock_arrival.py).
     - fixed: chained units at +5.0 and +8.5 ps against the mean at SS,
       routed, against +4.1 ps for the unchained gated registers (run R10)
   * - C-02
     - The chains delayed 93 of the 424 line-register flops, which launch
       the line into the tester and the stack. Before repair the setup
       misses at SS went from 138 to 166 endpoints, and the worst path from
       ``line_q[23]`` from +23.1 to -25.5 ps.
     - serious
     - Each chain is cut to the worst setup slack of the paths that its
       registers launch, less 10 ps.
     - Setup at SS after the clock-tree stage and in sign-off, paths
       launched from the line register.
     - passes: setup at SS +5.2 ps in the final report and sign-off of run
       R14 (commit d6223a5). In run R10 the cut left 76 line-register flops
       behind one or two stages
   * - C-03
     - The chains move hold misses rather than add them (FF func before
       repair: 3,506 to 3,440 endpoints, 243 new and 309 cleared), but the
       endpoints within 5 ps of a miss, which B0's 10 ps uncertainty turns
       into misses, rise from 4,968 to 5,152 in shift.
     - moderate
     - Hold stays repaired to 10 ps in A0.
     - Own hold-buffer area check and the B0 precheck count.
     - passes: hold buffers 3.13% of the cell area, and the B0 precheck finds
       no hold endpoint short at 10 ps uncertainty (353 changes against
       5,081). Run R14, own checks (commit d6223a5)
   * - C-04
     - The chains raise the register mean by about 2 ps and shift 883
       registers without a chain of their own by 10 to 23 ps. The worst
       macro offset grew from 7.6 to 12.0 ps in the estimate.
     - moderate
     - The macro branches are chosen after the chains, against the new mean.
     - Own macro-offset check at SS and FF.
     - passes: every macro within -11.1 to +11.0 ps of the register mean at
       SS and -14.4 to +5.4 ps at FF (run R14, own clock check, commit
       d6223a5)
   * - C-05
     - The chains do not lower the insertion, which the late southwest
       corner sets (370.6 ps estimated, 348.2 ps routed in run R09, against
       the 350 ps limit).
     - serious
     - The three trunk buffers become BUFx16f, about 6 ps less at SS in the
       estimate.
     - Own insertion check at SS.
     - passes: 343.4 ps at SS against the 350 ps limit (run R14, own clock
       check, commit d6223a5)
   * - C-06
     - A chain's stage is 1.60 times slower at SS than at FF, against 1.46
       for the tree, so balance at SS leaves the delayed units early at FF.
       On-chip variation of 5% adds about 3 ps of setup pessimism at SS on
       a 3-stage chain, and sibling clones of one gate get chains of their
       own.
     - moderate
     - None beyond C-01. The skew is judged at both corners.
     - Own skew check at FF.
     - passes: 76.5 ps at SS and 66.4 ps at FF against 80 ps (run R14, own
       clock check, commit d6223a5)
   * - C-07
     - The specification's first text of the change gave the 18 ps stage,
       claimed buffers on leaf buffers where only gates qualified, gave
       estimate figures without saying that they came before timing repair,
       and omitted the unchanged insertion and the shift of the macro
       offsets.
     - moderate
     - Sections 8.1 and 8.2 rewritten.
     - Reading of the specification against the R10 figures.
     - fixed in the specification
   * - C-08
     - Only a macro branch that gets a delay cell is split. Any other branch is
       bounded only by the reach of the tap choice (120 um) and of the balance
       (150 um), and run R10 routed its 148 um branch at 142.2 ps. With the
       change on the R09 placement, bank 0 low data is still fed 107.6 um from
       ``clkbuf_4_14__f_core_clk``, and its buffer input slews 134.8 ps at SS,
       the worst clock pin of that estimate. The ray store is fed 129.1 um from
       ``clkbuf_2_0_0_core_clk_regs`` at 119.1 ps. A long branch also loads its
       tap. The ray store branch delays 705 registers by up to 17.2 ps, the
       bank 0 low data branch 418 by up to 17.6 ps, and the 148 um branch had
       made the register bridge the latest sink at 368.5 ps (358.1 ps once
       split). All these figures are estimates on placement parasitics. R10
       routed the bank 0 low data branch under 120 ps, so the estimate does not
       rank branches by routed slew. B0 keeps the tree, so a routed miss stays
       in both revisions.
     - serious
     - Every macro branch longer than 90 um gets a buffer at a legal point
       halfway, whether or not it is delayed, and that buffer's delay is
       counted in the tap choice. Otherwise the tap reach for macros is cut to
       90 um.
     - Own clock-tree slew check at SS and FF on the routed layout. The clock
       stage reports each macro branch's length and input slew.
     - passes in run R14 (commit d6223a5): no tree pin slews over 104.2 ps at
       SS or 101.0 ps at FF (own clock check), and the sign-off's electrical
       check passed. The bank 0 data branches had failed that check in run
       R11's first pass (123.8 and 123.6 ps at SS). From run R15 on the
       tree stage repairs every tree pin to 74 ps on its estimate and the
       global-route stage to 77 ps, by clones of the driver from R16 on
       (specification, section 8.4); there is no clock ECO
   * - C-09
     - The step balances the placement estimate, but from the clock stage to
       the route of run R10 the macro offsets shifted by -14.9 to +12.3 ps at
       SS and by -15.6 to +10.6 ps at FF. A macro more than 10.5 ps early gets
       a whole stage, which measured 22.2 to 24.0 ps at SS on the R09
       placement, so stack level 0 went from -12.9 to +10.5 ps. With its own
       R10 shift (+3.0 ps) it would route at +13.5 ps, and in R10 the chained
       register groups also moved 1.4 to 3.4 ps later than the unchained gated
       ones, which gives up to about +17 ps. A macro at -10.4 ps gets nothing,
       and the shift of bank 0 low data (-14.9 ps) would leave it at -25.3 ps.
       Stages are chosen at SS only, while R10's tag bank 0 way 3 failed at FF
       alone (-17.0 ps, -15.0 ps at SS). No offset is read again after a first
       cell is moved halfway, although the move changed the added delay of tag
       bank 0 way 2 to +24.0 ps at SS and +6.6 ps at FF. B0 keeps the tree, so
       a routed miss stays in both revisions.
     - serious
     - The macro offsets are read again at SS and FF on the extracted route in
       the A0 ECO stage, while the tree can still change, and a branch more
       than 10 ps from the mean gets one delay cell more or less, with its nets
       rerouted. The clock stage aims its estimate below the mean, since
       chained branches moved later once routed.
     - Own macro-offset check at SS and FF on the routed layout.
     - passes in run R14 (own clock check, commit d6223a5): every macro
       within -11.1 to +11.0 ps of the register mean at SS and -14.4 to
       +5.4 ps at FF, the ray store at -6.6 ps at SS once the trim stage
       removed its delay cell. Failed in run R12 (ray store +33.5 ps at SS,
       no offset read again after the ECO's clock edits) and in run R13 (ray
       store +15.9 ps, its delay cell timed on its tap net's old parasitics)
   * - C-10
     - The first delay cell is moved to the midpoint between the tap and itself
       without regard to what lies there. On the R09 placement the midpoint of
       the bank 0 low data branch, (205.7, 143.8) um, lies inside that macro,
       and those of both bank 1 data branches, (205.8, 56.8) and (213.3, 56.8)
       um, lie inside bank 1 low. The stack level 2 branch (107.2 um) has its
       midpoint at (115.5, 67.2) um, in the channel between levels 4-5 and 6-7.
       Legalization would then move the cell at least 11 to 19 um, beside the
       tag column or into the data channel, whose 60% density limit keeps room
       for the data macros' hold buffers, and the two halves would no longer be
       equal. Neither the displacement nor the lengths after legalization are
       checked. None of these branches is delayed on the R09 placement, but
       bank 0 low data routed at -13.3 ps in run R10, close to the trigger. The
       one cell moved on that placement (tag bank 0 way 2) landed 0.2 um from
       its midpoint, north of the stack block.
     - moderate
     - The cell goes to the nearest row site on the path from the tap to the
       macro buffer outside macros, halos and the channel blockages. The stage
       reports its displacement after legalization and the length of both
       halves.
     - Stage report of every moved cell. Own clock-tree slew check at SS on the
       routed layout.
     - open: the own clock-tree slew check passes in run R14 (104.2 ps at SS,
       commit d6223a5), but no run record since R11, in which no delay cell
       was moved, gives a moved cell's displacement or the lengths of its
       halves. The ECO's repeater of the bank 0 low data branch has the same
       kind of midpoint, (201.9, 143.2) um, and a probe on the R11 route
       legalized it about 8 um west. Its routed place is not measured
   * - C-11
     - B0 keeps the A0 tree, and its sign-off holds every clock-tree pin to 80
       ps, which signoff/pending lists as a fault of the command. With the
       change on the R09 placement, 49 buffer inputs of the tree slew over 80
       ps at SS and 2 over 120 ps (estimate), among them four macro buffers
       (134.8, 119.1, 100.7 and 99.6 ps) and ``clkbuf_leaf_84_core_clk`` (122.8
       ps). The change takes one pin below 80 ps (tag bank 0 way 2, 117.7 to
       53.3 ps) and builds the tree to 120 ps only. If the pending row is not
       upheld, B0 cannot pass its electrical check, and no B0 change may touch
       these pins.
     - serious
     - The check's reading of the B0 rule stays reported as a fault of the
       command, with the own check at 120 ps on clock pins. If the reading is
       upheld, the A0 tree and macro branches must be built to 80 ps at SS, and
       the insertion estimated again.
     - Own B0 slew check (80 ps on data nets, 120 ps on clock pins) and the B0
       sign-off's electrical check, on the routed B0 layout.
     - passes on R17, whose tree the own clock check holds to 80 ps: the
       sign-off of B0 on R17 found no clock pin over 80 ps at any corner
       (worst tree pin 70.6 ps at SS, own check), and the pending row was
       taken out. The sign-off of B0 on R14 had held 22 clock pins of the
       tree over 80 ps at SS (up to 105.2 ps, under the tree's 120 ps)
       (records of B0 on R14, section 5, and B0 on R17, section 5)
   * - I-13
     - A park blocked at six write edges held the decision slot two cycles
       ahead, to free the write edge of its cycle 14, and the read-ahead of
       the parked head held one after 8 refused read edges, whether or not
       the wait would have ended without it. Under full occupancy the held
       slot then issued nothing with entries eligible and credits free:
       2.0001 cycles per node test in the workload run, and 99,996 to
       100,000 node tests in 100,000 slots of the full-occupancy run.
     - moderate
     - The park hold is armed at the seventh blocked edge and taken only if
       the next edge, known from the stack unit's levels of cycle 13, blocks
       the park again; the read-ahead holds no slot, because a slot with no
       ray comes within 7 slots once 6 or fewer rays are active
       (specification, section 5.7).
     - Bench test=workload; test=occupancy, 200,000 cycles at full
       occupancy with node tests counted against decision slots
       (extra bench run, seed 7, and seeds 1 to 12 in
       tests/occupancy/run.sh with the park checks bound).
     - closed in the RTL of d0e18a3: workload 2.0000 cycles per node test,
       and 100,000 node tests in 100,000 slots at seeds 1 to 12. A park
       blocked at its eighth edge that goes through before the freed edge
       still costs the held slot; the park checks count two such holds in
       each occupancy run, all outside the measured window. Run R19 of this
       RTL passed the gate; no final layout yet
   * - I-14
     - Yosys numbers its pass-through buffers in an order that changes from
       run to run. Two syntheses of one RTL wrote the same netlist lines in
       another order, some 2,700 buffers trading pins, and the placer takes
       cells in file order, so each clean build placed, clocked and routed
       another design. A clean build of commit 53f23d3 on two other machines
       stopped at the gate before the detailed route (skew 73.4 ps, stack
       level 6 at +14.0 ps, a tree pin at 107.1 ps, all at SS), where R17
       had passed it; R17's database cannot be built again. With the
       order fixed, the tree stage's mirroring, run after its own edits in
       the same session, still mirrored 51,098 cells in one run and 51,097
       in another.
     - serious
     - The synthesized netlist is put in a fixed order before its database
       is made: the numbered cells of each master take the sorted list of
       their pin lists (``scripts/canonical_netlist.py``). The mirroring
       after the tree runs at the start of the global-route stage, in a
       session that has made no cells (specification, section 13.1).
     - Two builds of one commit side by side, compared file by file.
     - fixed in run R18 as far as the gate: two builds of commit 2a159f5
       gave byte-equal databases through the tree stage, and equal logs,
       timing reports, route guides, DEF and gate reports at the
       global-route and macro stages, whose database bytes differ (record
       of R18). Not shown after the gate
   * - I-15
     - The global-route stage repaired tree pins over 77 ps in one pass and
       did not time the tree again. A clone hangs on its driver's input
       net, whose load and wire it adds to, so a clone's own input could
       stand over the limit; in the clean build of 53f23d3 the gate read
       clkbuf_route_slew_3/A at 107.1 ps.
     - moderate
     - Up to four passes, each on new global routes, until a pass edits
       nothing; pins still over are listed (specification, section 8.4).
     - Gate before the detailed route, tree pins at 77 ps.
     - passes in run R18: the second pass edited nothing, and the gate read
       no tree pin over 75.0 ps at SS (record of R18). The clean build of
       53f23d3 cannot be made again, so the fix is not shown on it
   * - I-16
     - The ECO mends pins over the 120 ps transition limit by threshold swaps
       and repair_design, but its swaps skip port names and repair_design
       leaves the net of an output port alone. R18's miss_addr[1], driven by
       a BUFx4 53 um from its pin, read 126.3 ps at SS from the detailed
       route on, in the flow's extraction and in the sign-off's electrical
       check alike.
     - moderate
     - After repair_design, the buffer of each output port over 108 ps goes
       to SLVT and then up one drive at a time until the port is under
       108 ps (specification, section 10.3).
     - Sign-off electrical check; the ECO log lists each port buffer grown.
     - fix in commit 0d4628a, replayed on R18's detailed route only
       (miss_addr[1] 126.3 to 104.8 ps with a BUFx6f in SLVT); not yet
       through a routed run
   * - V-01
     - The reset tests that the requirements ask for were spread over the
       bench runs, and none started from a random state at the minimum
       lengths or applied both resets together in traffic.
     - moderate
     - Bench run test=resets and a random-start script, section 2.
     - Bench runs listed in section 2. tests/start/run.sh in make test.
     - passes: test=resets (seed 1) and six random starts (make test)
   * - V-02
     - Eight mutants survived the bench (26 of 30, control 16 of 20, at
       commit 1248ad5), among them the park reservation, two valid-bit row
       enables and the window's stop logic.
     - moderate
     - Better tests, or a proof that the mutant changes no port value under
       the interface's legal inputs, section 3.
     - Sign-off mutant check with the extra run held; tests/slab/run.sh in
       make test.
     - 27 of 30 and 20 of 20 caught (commit fd2d67a). The three tester
       survivors are proved invisible with t_min >= 0, and the window
       survivor is caught by test=held, which a release does not count
       (section 3)

2 Reset tests
=============

The requirements ask for each reset alone in traffic, an access in the first
cycle after each reset ends, and each reset at its minimum length, alone and
together, from a random start and in each cycle of a transfer between the
clocks. The minimum lengths are those of Matane-RNC interface, section 8.1
(4 edges of core_clk, and 4 of cfg_clk for cfg_rst_n). The table below
gives the bench runs (by their test plusarg) that cover each case.

===================================  ==========================================================
Case                                 Bench run
===================================  ==========================================================
core reset alone, in traffic         core_reset (rays, misses and fills in flight, then all
                                     256 slots), resets, random (seeds 11 and 12)
cfg reset alone, in traffic          reg_reset (rays in flight), resets
access after the core reset ends     core_reset (launch held on the port, register request at
                                     the release), resets (launch and register read)
access after the cfg reset ends      reg_reset (read in the first cfg cycle after each cfg
                                     reset), resets
each reset at its minimum length     core_reset and reg_reset, resets
both together, minimum lengths       reg_reset (in each cfg cycle of a transfer), resets (at
                                     random points of a transfer, in traffic)
from a random start                  resets: power-up at the minimum lengths, both from time
                                     0, cfg then core, or core inside cfg, chosen by the seed.
                                     Six seeds run at RTL from random flip-flops, latches and
                                     memories in make test (tests/start/run.sh), and every
                                     bench run is repeated by the sign-off on both netlists
                                     from three random starts and from all ones
in each cycle of a transfer          reg_reset (core reset in each core cycle, cfg reset and
                                     both in each cfg cycle of a read and of a write)
no transfer at the core reset's      core_reset (a launch held across a reset that falls 0 to
effect edge                          3 cycles after a transfer, and resets in traffic, each
                                     with the four outputs checked at the fourth low edge);
                                     the RTL assertion ports_quiet_in_reset
cfg reset 0 to 3 core cycles after   reg_reset (abandoned reads and writes whose fields change
a request is taken                   as reg_req falls, registers read back as performed or
                                     not performed)
===================================  ==========================================================

From a random start the RTL assertions fired at the first clock edge, before
the synchronized reset had acted (seeds 4 to 6 of tests/start/run.sh). The
bench therefore keeps them off until both resets have acted.

3 Mutant survivors
==================

The sign-off draws 30 mutants over all modules and 20 in control logic. At
commit 1248ad5 the bench caught 26 and 16 of them. With the runs order and
resets, the victim-choice sweep of test=protocol and the leaf-heavy run of
test=misses it catches 27 and 19 (sign-off mutant check, bench, coverage and
mutants passing). The run held, which the sign-off configuration lists as an
extra bench run, also catches mutant 95, which gives 27 of 30 and 20 of 20
(sign-off bench and mutants checks at commit fd2d67a). A release counts only
the twelve runs of the design's own bench, and those catch 19 of the 20 in
control logic. The table below gives every mutant that survived the earlier
run.

======  ===========================================  ===========  ====================================================
Mutant  Place                                        Now          Test or reason
======  ===========================================  ===========  ====================================================
4       tester exit key, bit 9 of the negated field  survives     Changes no port value while t_min >= 0. The bit
                                                                  only enters the key of a negative exit, and such
                                                                  an exit fails its comparison with t_min whatever
                                                                  its key. Slab proof, tests/slab/run.sh
6       tester entry-key rounding carry              survives     Changes no port value while t_min >= 0. The carry
                                                                  moves only a negative entry rounded down, which is
                                                                  never the largest entry and never decides a hit.
                                                                  Slab proof
24      bit 14 of the entry product's final adder    survives     Changes no port value while t_min >= 0. Bit 14 of
                                                                  the product only feeds its inexact flag, which
                                                                  rounds only a negative entry. Slab proof
16      park reservation of the launch unit          caught       test=order: a blocked park costs 16 cycles
                                                                  instead of the 2 of one held slot
96      enable of valid-bit row 38 (clock gate)      caught       test=protocol, victim choice in every bank and
                                                                  set. The gate is the row's only write enable, so
                                                                  the mutant changes the victim, not only power
103     enable of valid-bit row 31 (clock gate)      caught       test=protocol, as mutant 96
106     stop pointer of window entry 6               caught       test=order, with the stream in entry 6
95      held flag of window entry 14, cleared on a   caught       test=held, a run that the sign-off configuration
        hit                                                       lists beside the bench. Fourteen cold lines hold
                                                                  entries 0 to 13, so the line of ray A takes entry
                                                                  14, and ray B merges during A's lookup while a
                                                                  cold line's fill, swept across A's decision, makes
                                                                  that line ready. With the flag cleared, B streams
                                                                  ahead of the ready line in the steps where it
                                                                  must be held
======  ===========================================  ===========  ====================================================

The slab proof compares rnc_tester_slab with a copy whose negative entries
take any magnitude, rounding step and inexact flag, and whose negative exits
take any key below the non-negative ones, on smtbmc with z3. The hit and the
reported distance are equal for every input with a non-negative lower bound
(t_min >= 0, as Matane-RNC interface, section 2, guarantees), and the proof
fails without that assumption. A negative t_min is outside the interface.

The run held needs A's decision to take the last credits, so that no ray
enters in the next slot. Without that, the ready line is decided at once and
takes the stream from entry 14, and the mutant changes no port value. The
result queue is therefore preloaded to leave 7 credits free. The fill of the
first cold line (D) moves one cycle a step over twelve steps, and the table
below gives the outcome on the RTL and on a scratch copy with mutant 95
applied by hand.

==========  ===========================  ===========================
Steps       RTL                          Mutant 95
==========  ===========================  ===========================
0 to 4      B with A's group, 2 lookups  B with A's group, 2 lookups
5 and 6     B held after D, 3 lookups    B with A's group, 2 lookups
7 to 11     D first, 2 lookups           D first, 2 lookups
==========  ===========================  ===========================

The run fails unless the outcomes come in this order, with B held in at
least one step. Mutant 95 fails it ("no step held B behind D") on the scratch
copy and in the sign-off's mutant run. The run takes under a second in the
sign-off build. The run relies on the window taking the
lowest free entry, which the specification does not state. The same mutant in
entry 15 cannot be reached this way, because with 15 other entries allocated
ray B would be the seventeenth active ray and would park.


The A0 sign-off of run R17 drew a new set, in which mutants 29 and 103
survived. These numbers belong to that draw and name other mutants than the
rows above. The table below gives the run that now catches each, both runs
being listed in the sign-off configuration beside the bench.

======  ===========================================  ===========  ====================================================
Mutant  Place                                        Now          Test or reason
======  ===========================================  ===========  ====================================================
29      bridge held write data, loaded at every      caught       test=ratio. The abandoned accesses of test=reg_reset
        cfg_clk edge                                              are repeated with core_clk at 5, 10 and 30 ns, so
                                                                  the core half copies the fields after the cfg_clk
                                                                  edge at which the requester has let them go
103     reset value of stack_unit.s14_valid          caught       test=replay. The same 41 rays are sent after a long
                                                                  core reset and after minimum resets taken while a
                                                                  push_root ray waits for a fill, and every
                                                                  completion time from the release must match
======  ===========================================  ===========  ====================================================

At 850 MHz the bridge's core half copies the held fields within three
core_clk edges of the request edge, before the next cfg_clk edge, so loading
the write data at every cfg_clk edge changes nothing there. Matane-RNC
interface, section 8.1, allows any clock ratio with each clock at most at its
functional rate, and section 8.5 makes the requester drop reg_req while
cfg_rst_n is low, after which its fields are free. With core_clk at 5 ns or
slower, an access abandoned one or two core cycles after it was taken is
still performed, and on the RTL all four such writes carry the data that was
asked for. The mutant writes the released fields' data instead, and CONTROL,
ERROR and RESTARTS then read values that are neither the old nor the written
ones. The acknowledge bounds of section 5.2 hold only at the functional
rates, so test=ratio does not check them. Each cfg reset in that run lasts at
least four cfg_clk edges and five core_clk periods.

With s14_valid reset to 1, the first edge after a core reset writes a stale
pop level into the distance-table row that s14_index names. From a reading
of the RTL, a core reset of five or more edges flushes zeros through cycles 8
to 14 first, so only a reset at the minimum length can leave a level other
than zero. The row's valid
bits stay clear, so the popped word is never used. The ray that next holds
the row reads that level in cycle 1 of each pass until its first push,
however, and on level 0 or 1 the read refuses the read-ahead of the parked
head (Matane-RNC ray node cache (rnc), section 5.7). An activation then
comes two cycles late, and only completion times change. Of the five resets
in test=replay, the one during the third fill leaves level 1 in row 0, and
19 of the 41 completion times move (slot 0 at 331 cycles after the release
against 329). The one during the fourth fill leaves level 2, which no
read-ahead uses, and the others leave zero (a probe on a scratch copy with the
mutant applied by hand). The run relies on Matane-RNC interface, section 8.2: a core reset clears
the rays, the window, the pipeline and the registers, and every macro word is
written before it is read, so identical traffic from the release must give
identical times. It also relies on the first ray after a reset taking
distance-table row 0, which the specification does not state.

..
   ---------------------------------------------------------------------------
   design_review.rst : faults found in the plan and their cover
   ---------------------------------------------------------------------------

==========================================
Jambiya-PCS design review
==========================================

1. Findings
===========

Rows DR-1 to DR-10 are faults found in the plan before design work, by working
concrete cases through it against the requirements. Rows DR-11 to DR-14 were
found in the same way in the plan's register-file clock gating of release 1.5,
before that work started, and the work of release 1.5 covers them (runs 35, 38
and 40 to 42). Rows DR-15 to DR-20 were found in the same way in the plan of
release 1.6's 1.25 GHz grade. Rows R-1 to R-4 are a second set of cases raised
later from the plan and the requirements alone. Rows R-5 to R-110 are faults
found in the design and its flow after the first sign-off, each fixed at its
cause or listed as open. The table gives each fault with its failing case, the
fix and the test or run that covers it.

.. table:: Review findings
   :widths: auto

   ====== ========= ============================================================ ============================================================ ==============================================
   ID     Severity  Failing case                                                 Fix                                                          Test or run
   ====== ========= ============================================================ ============================================================ ==============================================
   DR-1   high      Flops that held only the sync bit cannot tell idle from      Each transmit entry keeps a control, an idle and a start     bench runs workload (lanes at +100, -100, +37
                    start or terminate, so deletion loses frames, and without    flag in flops. Deletion skips the write of a whole all-idle  and -63 ppm) and offset (1.2%, at least 10
                    deletion a 2.5 Gb/s FIFO overflows in about 2 ms at +100     word. Insertion adds a whole idle word outside a frame. The  adjustments a port, every frame checked)
                    ppm.                                                         receive side never deletes, so its entries keep the control
                                                                                 and start flags only.
   DR-2   high      At 1 Gb/s a single inserted or deleted block, or a free-     Rate adaptation works on whole words. The 2-and-3 pattern    bench runs phases (1G link-up at all five
                    running decimator, shifts the 2-and-3 phase and every frame  restarts at each start block and runs on across inserted     phases) and offset (1G at 1.2%)
                    fails its FCS.                                               words. The decimator restarts at each start's first copy and
                                                                                 measures the start run.
   DR-3   medium    A decoder on the lane, ahead of the port split, sees the     The lane side keeps lock, descrambling and the PCH check and bench run speeds (four speeds on each lane,
                    ports' blocks interleaved and errors on the first mixed      writes raw blocks. Decoding and 16 receive state machines    every received word checked); partition
                    sequence, and a 72-bit word does not fit the entry.          run after the FIFO read.                                     latency test (FIFO write 5 cycles after the
                                                                                                                                              lane port)
   DR-4   medium    A start in lane 4 leaves 3 octets for the header, and back-  Starts are in lane 0. A lane-4 start is a counted start      bench runs faults (lane-4 start dropped and
                    to-back short frames leave no idle word to delete.           error and its frame is dropped. Spare idle words from the    counted) and workload (continuous 64-octet
                                                                                 MAC (R-1) cover back-to-back traffic.                        frames)
   DR-5   medium    A slot counter aligned only by frame headers stays off after Idle ports send PCH idle packets. After lock or reset no     bench run faults (re-lock with idle ports and
                    a re-lock on a quiet lane, and delivers status and frames to write happens until a good PCH aligns the counter.           one port in local fault, bad-CRC PCH as the
                    the wrong port.                                              Realignment takes two agreeing PCHs, and a bad CRC drops the first start after lock)
                                                                                 frame.
   DR-6   medium    A synchronous reset misses flops behind a closed clock gate, The clock-gate wrapper ORs the reset into the enable. The    bench run reset (4-cycle reset during 10M
                    so a 10 Mb/s port keeps stale entries after a short reset    minimum reset is 4 cycles.                                   traffic, then idles only until new frames)
                    and sends them 250 times.
   DR-7   high      Single-point bump feeds and a 1.0/2.0% split read 2.9 to     0.5% in a partition and 2.5% at the top, pads given as the   sign-off ir on the bump points: partition
                    3.4% of drop.                                                strap points under their 16 um footprint on a 50 um pitch,   0.39% (limit 0.5%), top 1.94% VDD and 2.24%
                                                                                 2.0 um M8 and M9 straps.                                     VSS (limit 2.5%), runs 06 and 08
   DR-8   high      Six partitions add their internal spread to the spread       50 ps inside a partition with the SRAM clock pins on the     flat timing and clock arrivals across the
                    between their pins, leaving 20 ps for pins 410 um apart.     register tree, a trunk to the row's middle and balanced      hierarchy on the routed top with routed
                                                                                 branches held within 30 ps.                                  partition views: skew 29.8 ps at SS and 23.2
                                                                                                                                              ps at FF, insertion at most 378 ps, runs 07
                                                                                                                                              and 08
   DR-9   medium    The top's utilization by the plan's own definition was 17%,  The top places only in the north band and west region.       floorplan checks of both levels in CI; the
                    not 54%.                                                     Channels and the south strip carry routing and buffers only. top's band and west region start at 46.0%,
                                                                                                                                              listed as open
   DR-10  high      A word in the first cycle after reset is lost in a register  mac_tx_ready is low from reset assertion to one cycle after  bench run reset (words in the last cycle
                    still in reset, and no port can refuse a transfer.           the partitions' release, refused words are counted,          before and the first cycle after mac_tx_ready
                                                                                 lane_tx_valid and mac_rx_valid stay low, and the reset depth rises, TX_REFUSED, every reset edge of the
                                                                                 is equal for all partitions.                                 table)
   DR-11  high      With gated register-file clocks a macro port gives no edge   The model stamps each update with the time of its edge, the  sign-off's bench (seven runs) and the
                    in a cycle without an access, but the model's probe changed  benches stamp each rising edge of clk in the same package,   partition latency test on release 1.5's RTL,
                    only at such edges and the benches read it as the cycle just and an access counts only when the two stamps are equal.     whose register files have gated clocks, all at
                    ended. On a gated copy the last access counted again in      Models of every kit clock gate are written from Liberty at   4 and 5 cycles, in CI; release 1.4's probe
                    every idle cycle, and the latency test read receive          run time.                                                    fails on that RTL, in CI; runs 35 and 42
                    latencies up to 19 cycles and transmit reads that reach no
                    block.
   DR-12  medium    An ICGx1 driving a 25 fF macro clock pin gives about 150 ps  The macro gates are of drive 4 or more (ICGx4 gives about 58 Routed partition check of make signoff, which
                    of delay and a 290 to 300 ps edge at SS, beyond the 227 ps   ps and a 78 ps edge at SS), and the routed checks name the   reads the slew of every macro clock pin at SS
                    to which the register file's view is characterized, and the  slew at the macro clock pins. The testbench models every     and FF and fails over 227 ps (bad cases of a
                    tree builder does not buffer a net with one sink.            clock gate of the kit, so the drive can be picked without a  240 ps pin and of a table without slew, CI).
                                                                                 change to it.                                                Run 44: 62.9 ps at SS. The routed and flat
                                                                                                                                              clock checks fail unless every macro clock pin
                                                                                                                                              is a sink (bad cases, CI). Run 44: pins -10.4
                                                                                                                                              to +16.1 ps from the flops' mean late arrival
                                                                                                                                              at SS, partition skew 28.3 ps (average).
                                                                                                                                              Sign-off's slew items judge Liberty's 320 ps,
                                                                                                                                              not 227 ps.
   DR-13  medium    Moving the transmit write one stage later, to register its   The transmit write stays in its cycle. Its gate is enabled   make sim-write-gates, run 42: in the regs run
                    gate's enable, writes a word seen at the pins in cycle T-4   by the lane's valid word from the encoder's register, a      all 30 discarded words of the configuration
                    at T+1, against the 4 cycles of the interface notes and the  superset of the write, and the macro's write enable stays    trials and all 96 deleted idles came on a
                    port-clear boundary, and the bench's trials at x+5 report it the write.                                                   transmit write edge without a write, and the
                    discarded.                                                                                                                bench passed every run. Sign-off's slack
                                                                                                                                              passed on run 44's partition, and the
                                                                                                                                              register-file gate enables keep +487.6 ps or
                                                                                                                                              more at SS, +529.6 ps on the transmit write
                                                                                                                                              gates.
   DR-14  medium    One spare cluster in the top's south strip reaches the cells 13 clusters on a 40.6 um pitch along the strip, in its free  Spare report of the routed top, which holds
                    within 24 um of it, about 48 of the strip's 528 um, and the  sites and without flops (R-69, specification, section 13.1). the strip to the 24 um rule and fails on a
                    rest of the strip stays up to 187 um from a cluster.                                                                      strip cell 90.3 um from its cluster (bad case,
                                                                                                                                              CI). Runs 40 and 41: 13 strip clusters,
                                                                                                                                              largest distance 22.4 um, report clean.
   DR-15  high      The plan let each fixed-latency path take one more stage     Every interface's cycle timing stays. The transmit path, the bench slot timing, configuration-change and
                    because the latencies measure 4 of 5 and 5 of 6. A           receive FIFO write and the transmit FIFO write close at 800  clear trials at both ratios with the RTL
                    lane_tx_ready pulse in cycle 100 puts the block at the port  ps within their present stages, by threshold swaps after the assertions; trial at 800 ps (run 46) lists
                    in cycle 106, which the SerDes wrapper expects, the RTL      tree. Only the receive read toward the MAC may take stages   each failing cone by path kind; sign-off setup
                    asserts and the bench checks; one more stage puts it at 107  (specification, section 15).                                 in func_1g25 of run 60, +26.2 ps (partition)
                    on every lane. On receive, a speed change applying in cycle                                                               and +17.7 ps (top)
                    1000 must discard the block of cycle 997 and write that of
                    996; one more stage discards 996.
   DR-16  medium    The top times each partition view's minimum period at its    The partition closes at 800 ps with at least 5 ps of margin  trial at 800 ps (run 46); sign-off's
                    clock pin, 3.7 ps above the partition's own worst path in    in its view's minimum period, and the top's figures list the min_period/func_1g25/SS at the top of run 60,
                    run 44 (859.6 against 855.9 ps). A partition closed at 800   minimum-period item.                                         780.1 ps at each partition clock pin
                    ps with under 3.7 ps of slack fails the top.
   DR-17  medium    A new mode func_1g25 matched none of the locked clock and    The limits carry clk at 0.8 ns in func_1g25 at both levels,  sign-off's sdc check in func_1g25 at both
                    port entries, which all named func, so its SDC would be held and the top's pclk and MAC, lane and APB budgets in both     levels (make signoff) and the early run in CI
                    only to the target period, and a lane input budget of 250 ps mission modes. The partition's own port budgets name both
                    would pass.                                                  modes, and the func_1g25 SDCs take every budget of func.
   DR-18  medium    1,125 MHz pacing at the 1,250 MHz ratio reads a port every   The bench shows the fault with frames of at least 512 octets fault modulus_1125 at both levels, caught by
                    28.8 cycles while its words arrive every 32, draining one    and with the per-port word counts.                           the bench's workload at the 1,250 MHz ratio
                    word in nine reads. With 64-octet frames the FIFO never runs
                    dry, so the failure named in the plan does not occur and
                    only the idle count at the MAC rises by 11%.
   DR-19  medium    The plan called the speed code static while a port is        The step and wrap registers load in every cycle from the     bench's live speed-change trials (runs regs and grade); fault step_loaded_link_down at both levels
                    enabled, but the interface notes allow a speed change with   registered configuration, with no enable, and change in the
                    the enable kept (PORT_CFG 0x7 to 0x5). A step register       cycle of the port's restart.
                    loaded only while the port is disabled keeps the 2.5 Gb/s
                    step, reads the 1 Gb/s port every 32 cycles against words
                    every 80, and sends an error word and then local fault.
   DR-20  low       Address 0x008 is the bench's unmapped sample. As CORE_CLOCK  CORE_CLOCK is at 0x00C and 0x008 stays unmapped.             bench's unmapped-address checks and CORE_CLOCK
                    it would read back instead of failing, and its back-to-back                                                               register tests (run regs)
                    write check would pass only because the write is refused
                    with ports enabled.
   R-1    high      Deleting the idle word after a terminate in lanes 4 to 7     An idle word is deleted only after another idle word or a    bench runs workload (68-octet frames at the
                    shrinks the gap below what Clause 49 allows, and back-to-    terminate in lanes 0 to 3. The MAC sends a spare idle word   lane offsets) and offset (68-octet frames at
                    back 68-octet frames leave nothing else to delete.           at least once in 2,048 words. Receive absorbs a fast remote  -1.2%, no gap under 4 idles after a terminate)
                                                                                 clock in spare MAC bus cycles instead of deleting.
   R-2    high      After one lost block an intact frame with a good PCH for     A frame whose good PCH disagrees with its slot is dropped,   bench run faults (one lost block; no frame
                    another port is written to the wrong port.                   and the lane's writes stop until two agreeing PCHs realign   reaches a wrong port)
                                                                                 the counter.
   R-3    medium    A FIFO that runs empty inside a frame has no defined output. An open frame ends with an error word, then local fault      bench run faults (MAC underrun and port
                                                                                 (receive) or idle (transmit) until the next start.           disable inside a frame, lock lost inside
                                                                                                                                              frames)
   R-4    medium    The rule that every gap holds an idle word caps 64-octet     The rule is removed. The gap averages 12 octets and a start  bench run workload (continuous 64-octet
                    frames 4.5% below line rate.                                 word may follow a terminate word directly.                   frames, 84 octets each, at 2496 Mb/s)
   R-5    medium    The floorplan scripts derived each die from the netlist's    The die, core and partition origins of both levels are       floorplan check cases with a wrong die (CI);
                    area, so a resynthesis or an ECO moved the partition's LEF   committed inputs. The floorplan scripts report the netlist's floorplan checks of both levels in run 17
                    and the top's outline without notice.                        utilization in them and fail over 56%, and the floorplan
                                                                                 checks compare the layout with them.
   R-6    high      The transmit latency was counted from the last slot pulse    Both latencies are timed at the FIFO macros' ports and       bench runs and partition latency test, seen to
                    less two cycles, and the bench printed a fixed figure, so a  matched block by block. The benches fail over either bound,  fail on patches with added stages (CI);
                    stage more could pass unseen.                                and the pipeline-depth assertions run in every bench build.  sign-off bench in run 17
   R-7    low       Registers that fed only the pipeline-depth checks could      The checks are assertions on whole vectors with no registers synthesis register list: 28,157 cells and
                    reach the netlist and the scan chains while synthesis keeps  of their own. Synthesis keeps registers for sign-off's       6,962 registers a partition before and after,
                    every register.                                              register pairing and still drops those nothing reads.        no check register
   R-8    high      scan_en was held by case analysis in both modes, so its tree scan_en is a data input with the tester's budget in shift    sign-off slack in shift mode at both levels
                    of about 7,000 pins a partition was timed in no mode.        mode. Each partition buffers it from its pin, and the top    and flat timing, run 17
                                                                                 feeds the six partitions by a trunk from the west edge.
   R-9    medium    The shift-mode reset exception named synchronizers that test The reasons describe the bypass and the test program's rule  reset bypass simulation of the routed top,
                    mode bypasses, and the bypass crossing pointed at a          for resets. A simulation of the routed top toggles rst_n and seen to fail on three broken bypasses (CI),
                    simulation that holds rst_n high.                            presetn with test_mode high.                                 run 17
   R-10   medium    The top's repair buffered about 3,500 nets into the          The repairs' crosstalk cures are off at the top. Every       run 10: 12,164 to 7,690 buffers at global
                    partitions for edge rate, which no limit asks for.           remaining buffer serves a port, hold, setup or a slew or     route, setup at sign-off +66.3 to +109.7 ps
                                                                                 capacitance limit.
   R-11   medium    The top's band needed two routing rows, so its placement     The MAC retiming registers stand over their partition pins.  runs 11 and 12 (3,144 tracks of overflow at
                    area starts at 46.0% against 54%.                            Scan links through the south strip were tried and withdrawn. best with the band sized for 54%), listed as
                                                                                 The band keeps its rows.                                     open
   R-12   high      The hand-off SDC sourced the sign-off helper from its        Each level's and mode's hand-off SDC is written from the     hand-off read-back, seen to fail on a bad SDC
                    install folder, so an integrator without it got no port      routed timing session with numeric delays on register clock  (runs 09 and 17)
                    budgets.                                                     pins and read back in a clean session.
   R-13   high      In shift mode rst_n and presetn reach the synchronizers'     Both reset exceptions of the shift mode are removed and the  sign-off shift-mode timing of run 20 (rst_n to
                    first stages and, through the test_mode bypass, the          ports keep the tester's budget. The layout's repair times    the first stage +42.8 ps at BC, presetn +10.0
                    registers behind them as clocked tester inputs, and an       the reset paths for hold with test_mode free, and the test   ps at BC)
                    exception took away their hold check. Without it hold missed program has no reset rule.
                    by 43.8 ps at SS on release 1.0's layout, in a timing
                    session that no record holds.
   R-14   medium    The partition's timing views came from its mission           Shift-mode views are written from the partition's shift      top sign-off in shift mode, run 20 (setup
                    constraints, so the top's shift mode had no arc for scan_en  constraints, and the top's sign-off times its shift mode     +1938.5 ps at WC, hold +5.6 ps at BC)
                    or for the paths into SI, and no sign-off judged them.       with them at WC and BC.
   R-15   medium    The flat check skipped port paths, so a negative port hold   Negative slack fails on every class of path, port paths      flat check case with negative port paths in
                    passed, and its good case held one of -2.7 ps.               against their SDC budgets. The good case was corrected.      both modes, seen to fail (CI); run 20
   R-16   medium    Seven mutants survived the bench: the lock threshold (two),  Directed tests for the lock threshold, idle deletion above   sign-off mutants: top 30 of 30 and 20 of 20,
                    the transmit FIFO's deletion select, a receive write in the  the high mark and both clear cycles, each with a guard trial partition 29 of 30 and 19 of 20 (CI, run 20)
                    cycle of a flush, a transmit word in the first cycle of a    one cycle earlier. The two clear rules are in the interface
                    port clear, the receive scheduler's extra grant and the      notes. The extra grant's survivor is explained in R-24, and
                    descrambler's load enable.                                   the load enable changes no port.
   R-17   low       The testbench released presetn before the first rising edge  presetn is held over four pclk edges, the shortest specified make sim-top, seven runs; gate simulation from
                    of pclk, so the APB bridge was never reset, and every run    pulse, no access starts before the bridge leaves its reset,  random states, which failed in run 19 and
                    failed when simulated from X.                                and the seven runs are simulated four-state from X.          passed in run 20
   R-18   low       The clear trials took the block at the receive pins to be    The line model records the port of each block it carries.    gate simulation from random states (run 19
                    the one sent three cycles earlier, but the line model can    The trial picks the port whose block reaches the pins, and   failed, run 20 passed)
                    hold one block more after the lock search, so from some      fails when none does.
                    start states the check looked a slot off.
   R-19   medium    A partition's MAC pins were bunched into 12 to 14 um groups, MAC pins in bit order along the whole north edge, transmit   runs 18a to 18d (2 tracks of overflow at the
                    so the bits jogged along the band between the groups and     beside receive, with the top's pins over them, and HB delay  frozen outline against 417); sign-off of both
                    their retiming registers.                                    cells for the MAC inputs' hold. The band sized for 54% still levels in run 20
                                                                                 overflowed and stays open.
   R-20   low       A test of the project exercised a build script (the          The test was removed. The floorplan checks keep their        floorplan check cases (CI)
                    floorplan scripts), which the requirements put out of scope. failing cases.
   R-21   medium    The run record's excerpt script kept only the SS and FF      The script takes every mode and corner that the sign-off     excerpt case without shift items, seen to fail
                    timing items. Once the top's shift mode was timed at WC and  configuration names and fails when one has no setup or hold  (CI); run 20's excerpts regenerated from its
                    BC, its record held no shift line, and the README quoted     item. Records quote shift figures from those items and reset reports
                    shift figures and reset slacks that no committed report      slacks from the sign-off's shift-mode timing, and mark a
                    held.                                                        figure from an unrecorded session as such.
   R-22   high      A level's sign-off was skipped after a PASS while its stamp  make signoff runs the command at both levels on every call.  dry runs of make, in which both levels run on
                    held the same sources, but the command also reads the model, Each stage stamp holds the content of every platform file    every call and a changed version line or
                    the specification and test cases that the stamp left out.    that the stage reads and the version line that its tool      Liberty file reruns its stage
                    The layout stamps named the tools' paths and the platform    prints.
                    folder, so a tool updated in place or a changed Liberty file
                    left the previous results standing.
   R-23   low       Tests of the set-up script and of the hand-off manifest      Tests judge the project's checks alone. The set-up and       the project's test suite (CI)
                    script remained after the floorplan script's test had been   manifest tests were removed, and every remaining test judges
                    removed, so one rule was applied two ways.                   a check.
   R-24   low       The reason kept for the partition's surviving mutant 4 said  The offset run ends with every lane 10% fast, which gives    bench run offset; sign-off mutants on that
                    that two FIFOs above the high mark in one cycle are out of   432 spare cycles with two or more extra requests and fires   bench, partition 29 of 30 and 19 of 20
                    reach. The offset run already held two FIFOs of one lane     the mutant 87 times, with every port's receive words
                    above the mark in about 30,000 cycles, so the reason did not unchanged. The mutant changes only which FIFO above the mark
                    hold.                                                        is read first, which is free, and flags that show only in
                                                                                 cases the bench cannot reach ("Jambiya-PCS integration
                                                                                 notes", section 8).
   R-25   medium    The top freed the HB delay cells for every step, so port     HB cells are barred except in hold repair. Port buffering    run 21 (sign-off slack, electrical and clocks;
                    buffering took HB1xp67 (drive 0.67) for the MAC outputs,     takes BUFx2 by name, and the MAC outputs take BUFx4, held    no MAC output on an HB cell, setup +86.6 ps)
                    whose bus is long, and for the lane feed-throughs. The worst fixed. The build reports the port buffers by interface, and
                    setup fell from +138.4 to +85.9 ps, and no record said why.  the integration notes give the output drivers.
   R-26   medium    The layout timed scan_en on clk alone, so its paths to the   The tree hook also times scan_en on pclk, as the shift       run 21 (shift hold of scan_en to the APB
                    APB bridge's pclk flops fell under the clk to pclk hold      constraints do. The shift paths into the partitions, which   bridge +20.1 ps at BC)
                    exception and got no hold repair, although shift mode checks their mission views hide from repair, keep at least 43 ps of
                    them.                                                        hold at sign-off.
   R-27   medium    The rules copied the layout flow's SDC, which the tree hook  No layout-made SDC is copied or handed off at either top.    make handoff, every SDC read back at SS and FF
                    had edited in memory (reset hold exceptions removed,         The top's shift SDC is written and read back against the     (run 25)
                    test_mode free), to the top's final folder, where it matched partition's shift views, and its mission SDC against the
                    neither mode. The hand-off read the top's shift SDC back     mission views.
                    against the partition's mission views, which have no arc for
                    scan_en or SI.
   R-28   medium    Every port left reset enabled at 2.5 Gb/s, so a port sent on Release 1.2 patched the routed top. Release 1.3 carries the  bench: every PORT_CFG and ID after each reset
                    its lane before software had set its speed, and software     change in the RTL: PORT_CFG resets to 0x6 (disabled, 2.5G)   with a first-cycle access, words of disabled
                    could not tell from the block which reset behaviour it had.  and ID reads 0x50435302, and both levels are laid out anew.  ports on no lane block. Faults
                                                                                 The function ECO's configuration, checks and CI step are     port_cfg_enabled and id_version_1, each caught
                                                                                 gone.                                                        by the bench in run 30 (section 1 and the
                                                                                                                                              faults items of its excerpts)
   R-29   low       Three read-back tests skipped in CI, which had no routed     CI routes both levels, patches the top and writes the hand-  make ci on a clean checkout
                    partition or hand-off folder, so the read-back check was not off views before the tests, and the tests fail when their
                    judged there.                                                inputs are missing.
   R-30   medium    Mutant 104 of the ECO's draw survived. It inverts the write  The regs run holds each port's transmit FIFO at the high     a testbench case without the partner fails
                    enable of the deletable flag of port 24's transmit FIFO, so  mark with an idle burst, then sends a frame of one data word (project tests). Run 30 (section 2): bench run
                    the flag follows the other ports' words on the partition     ending in a terminate in lanes 0 to 3 and an idle, which     regs and its 16 gate runs on both levels'
                    bus. No run of the ECO bench sent an idle right after a      must be discarded. A guard trial with the terminate in lanes synthesized and final netlists from three
                    terminate on that port with its FIFO above the high mark.    4 to 7 needs the idle written. One cycle ahead of the idle a random starts and all ones, 192 trials paired
                    The trials added for it then counted a discarded idle with   partner port of the partition, held between frames, gives    in each, top mutants 30 of 30 and 20 of 20
                    no data word of another port ahead, without failing it or    the opposite flag (a data word of a one-word frame that the  with mutant 104 caught by run regs. The runs
                    bounding the count, so the mutant was caught only when other bench drives, or an idle). A trial without that word fails   on commit 0ecd6c8 were not recorded.
                    traffic happened to supply that word.                        and is printed with its port. The partner's words depend on
                                                                                 the bench alone, so gate runs from random states keep no
                                                                                 bound on unpaired trials either.
   R-31   medium    A logic fix after tape-out needed new cells, so any fix,     Spare clusters at both levels (NAND2, NOR2, INV, BUF, AO21,  spare report by level, type and cluster, which
                    however small, was a change of every layer (release 1.2's    XOR2 and a flop, with their own ties), counted by a share of fails on an incomplete cluster or a cell
                    ECO added 104 cells in the band's free space).               1% of each area's cells and a largest distance of 24 um,     beyond 24 um (bad case). Register-paired proof
                                                                                 placed after global placement and outside the starting       that accepts only the spare flops unpaired
                                                                                 utilization. Combinational spares are don't-touch. Spare     (bad case, run 26). Run 30 (sections 2 and 3):
                                                                                 flops hang on the tree and stay off the chains.              44 and 14 clusters, both spare reports clean,
                                                                                                                                              278 spare flops among the clock sinks
   R-32   medium    Hold repair resized the lane_rx_valid[19] port buffer from   Every port buffer and its port net are don't-touch from the  port report after placement, the tree and
                    BUFx2 to HB1xp67, which cost about 59 ps of setup on the     first repair on, so hold delay is added behind the buffer.   global routing, with a bad case. Runs 27 and
                    top's worst path (+86.4 ps). In release 1.2, 349 lane        The port report stops the flow when a port is off its named  28 (no port at an HB cell, setup +103.3 ps),
                    outputs and 410 MAC inputs started at an HB cell.            cell or free to change.                                      lane feed-through report before and after. Run
                                                                                                                                              30 (section 2 and the port report in its
                                                                                                                                              excerpts): no lane port at an HB cell, no port
                                                                                                                                              off its named buffer
   R-33   medium    The top's hold margin of 6 ps was met on the router's        A margin of 13 ps at the top, from run 25's end-by-end loss  make hold-margin (estimate against sign-off,
                    estimate and sign-off then gave +5.0 ps (pwdata[23] at FF),  (10.2 ps on the lane inputs, 2.1 ps between two routings of  end by end, run 25). Runs 27 and 28 (1,158
                    with no derivation from the loss between estimate and        one database), given in the specification. Hold repair is    hold cells, no lane output padded). Run 30
                    extraction. Hold repair also padded ends that met the margin held to the ends below the margin. The partition's 10 ps     (sections 1 and 2): 1,233 hold cells at the
                    (781 lane outputs, 1,780 cells for 205 failing ends).        covers its 7.7 ps loss and stays.                            top, none on a lane output, hold +10.2 ps at
                                                                                                                                              FF
   R-34   low       The run records quoted slack, IR, DRC, LVS and power alone.  The excerpt quotes every check of each sign-off report and   excerpt and exceptions records, each refusing
                    The output-driver split credited to run 25 came from run 21, the project's flat, routed and port-driver reports, and      a missing input in one case (R-40). Run 30 ran
                    no record broke the top's 4,548 excepted endpoints down, and fails on a missing one. An exceptions record lists each      make records (its opening and section 4). The
                    three cell counts of the block disagreed (175,379, 175,373   exception's endpoints with its reason, one cell count        records of run 25's build were not committed.
                    and 175,441).                                                (sign-off's count of all levels) is given with its parts,
                                                                                 and a record gives the DRC windows checked and the spare
                                                                                 clusters inside them.
   R-35   low       The specification and the integration notes said that scan   Both scan sections state the exception with its count and    scan shift bench of both levels, which counts
                    is full. The 278 spare flops (44 in each partition, 14 at    its reason, which is that a flop on a chain would have to be the spare flops apart from the chains: run 30
                    the top) are on no chain, and only the specification's       cut out of it before a metal-only fix could use it.          (section 3), 44 in the partition and 278 at
                    section 13.2 said so, so a test engineer reading the scan                                                                 the top, every other flop on a chain
                    sections would expect them on the chains.
   R-36   medium    Rows R-28 and R-31 to R-34 cited release run 30 in a commit  A row cites a run only once that run's record is committed,  rows R-28 and R-30 to R-34 against run 30's
                    made before the release commit existed, and R-30 cited runs  and names the record's section. Run 30's record now quotes   record (sections 1 to 4) and its excerpts
                    on commit 0ecd6c8 that no record holds.                      the regs run's paired trials and mutant 104's catching run
                                                                                 from its own reports. What no record holds is called
                                                                                 unrecorded.
   R-37   low       Run 30's record gave the top 1,231 hold cells, which is the  The record gives 1,233 hold cells at the top (983 at the     run 30 (sections 2 and 3)
                    partition's tree-step count, and synthesized counts of       tree, 250 after global routing) from the route log and the
                    28,149 and 6,546 beside the cell record's 28,139 and 6,544   final netlist. Of the two counts that it names, synth_cells
                    without saying how each is made. The specification's section keeps buffers and ties and logic_cells (the cell record's
                    13.1 named run 30 for spare counts that no run 30 record     count) leaves them out, and neither counts register files or
                    held, and run 30's band had 7,192 own cells, not 7,195.      partitions. It quotes the placement step's spare lines, and
                                                                                 section 13.1 names run 26 for its table and run 30's one
                                                                                 difference.
   R-38   low       The written reason of the top's shift bound from pclk to clk The comment above the two crossing bounds says what they     run 30 (section 4), from the start of each
                    (2,059 endpoints) spoke of synchronizers and held words. In  cover, and the constraints themselves are unchanged. The     endpoint in the shift audit. No sign-off run
                    run 30, 2,008 of those endpoints start at scan_en, which     integration notes give run 30's figures (2,008 of 2,059 and  has read the new reason yet.
                    shift mode times on both clocks, and no D pin of a           84 of 117 from scan_en).
                    synchronizer's first stage is among them. The integration
                    notes gave run 25's scan_en figure.
   R-39   low       The README said that the DRC windows are drawn at random,    Both documents describe the windows as the record shows them run 30 (section 4 and its DRC window record)
                    while run 30's record shows every window of the top's north  and name the 27 clusters. No DRC check of the project's own
                    row checked, 36 of 53 in the south row and three to nine in  is added.
                    each row between. The integration notes gave 35 and 93 where
                    the record gives 36 and 92, and neither document said that
                    27 of the partition's 44 spare clusters lie partly or wholly
                    outside the checked windows.
   R-40   low       Fifteen tests of the record scripts checked how records are  A script that only formats a record keeps one case, and only the project's test suite, 40 tests (CI)
                    formatted (table rows, sums, window positions), which the    where it refuses a missing input. The excerpt script keeps
                    project's rule for tests of its own scripts does not ask     its report without shift items and the exceptions record its
                    for.                                                         audit without a figure. The cell-count and DRC-window
                                                                                 records keep none.
   R-41   medium    Software could not tell a metal revision of the block from   ID reads 0x50435303, and a write to ID completes with        bench runs regs and reset on the patched RTL,
                    release 1.3, and a write to the read-only ID completed       pslverr and no effect, by a patch in eco/ that make applies  faults eco_id_version_2 and eco_id_write_ok
                    without an error, so a driver that wrote ID by mistake saw   to a copy of the RTL. The patched testbench checks single    caught: run 34 (section 2)
                    no fault.                                                    and back-to-back writes, a write in the first cycle after
                                                                                 each reset, a read of ID after it and the access after an
                                                                                 error. Two faults put each old behaviour back.
   R-42   high      Routed on the whole top, the changed nets of a three-gate    The changed nets are routed in a scratch layout in which     frozen check with 15 held layers and
                    metal-only change went up to M7, and routed anew they lost   every other wire near them is a blockage and M3 is the top   nets_rerouted within the bound of 30, and the
                    their old vias on V3 and V4, so masks above M3 would have    layer. A net that only gains a pin keeps its wires and gets  masks record: runs 33 and 34 (section 1)
                    changed (run 33).                                            a branch. The wiring is spliced back and the whole top is
                                                                                 checked. The ECO's configuration holds V0 and V3 to Pad
                                                                                 frozen.
   R-43   medium    The ECO's patch generator was 710 lines with its own Liberty A binding file in eco/ names every rewired pin with its old  bad binding refused (make check-binding-bad
                    and Verilog parsers and an eval, which an engineer could not and new net, and the ECO rewires from that file alone and    at d5d5d44), sign-off's equivalence against the
                    follow, and its layout step placed new cells.                stops when a pin does not carry its old net. The patch       patched synthesis: run 34 (section 1)
                                                                                 report prints the changed registers' cones in both netlists.
   R-44   low       The spare report gave clusters and distances but not which   The report lists each used spare with its cluster, the net,  spare report of the rewired top: run 34
                    spares a change had used, nor the wire that a rewired spare  routed wire and farthest pin of each pin, holds a spare's    (section 1)
                    drives.                                                      driven wire to 2D (48 um), and counts the spares that
                                                                                 remain.
   R-45   medium    The top's 13 ps hold margin came from release 1.2, before    make hold-margin runs the flow's global routing step again   make hold-margin with its database comparison
                    the port buffers were held, and release 1.3's top read +10.2 in a copy and requires the same database, then sets each     (a tree database from another layout stops
                    ps at sign-off with no measured loss. The partition's 10 ps  end's slack against sign-off's at FF. On release 1.3 the     it); run 31. Release 1.5: runs 38 and 39.
                    had two reasons (flat timing 4 to 6 ps worse, and a 7.7 ps   ends estimated below 20 ps lost at most 4.6 ps at the top
                    loss). The comparison session routed the saved database      and 5.6 ps in the partition, so both levels are over-padded.
                    again and did not reproduce the flow's estimate. It read the The margins stay in the metal-only releases. Release 1.5
                    partition's worst end at -24.6 ps where the flow's last      takes 5 ps at the top and 10 ps in the partition (R-68,
                                                                                 R-71).
                    repair ended at +10.1 ps, and differed from the flow by
                    -49.8 to +93.6 ps end by end.
   R-46   low       The partition's hold repair keeps the tool's default and     None in a metal-only release. Release 1.5 keeps the          run 31 (repair logs of release 1.3); run 38
                    pads ends that already meet its margin. At global routing in partition's repair to the ends below its margin, as at the   (646 hold buffers in the partition against
                    release 1.3 the worst end was 1.2 ps short and 369 hold      top.                                                         1,600 in run 34)
                    buffers went in for 79 ends.
   R-47   medium    The partition lost 18.6 ps of setup to its spare clusters    The path's cells sit within 0.6 um of release 1.2's places,  picture of the worst path against the clusters
                    (+51.4 to +32.8 ps) with an unchanged netlist, and no record and cells moved no more near clusters than elsewhere. The    (make image-path-partition); run 32 (trial,
                    said why. The worst path (lane 0's CRC match) lies 4 to 13   loss came through the tree step's repair, which left the     sign-off slack); run 40 (every other cell
                    um from the clusters in the south-west.                      path's first cells LVT where release 1.2 had SLVT. A trial   placed as without spares, same placement
                                                                                 with the clusters put into free sites after detailed         estimate)
                                                                                 placement read +44.8 ps. Release 1.5 inserts them into free
                                                                                 sites.
   R-48   medium    The specification said the top's south strip carries no      The specification gives the strip's contents and corrects    release 1.4's specification, section 13.1
                    logic. In release 1.3 it holds 3,811 cells (lane port        the 527 lane inputs said to carry hold cells (115 do, 412    (figures from release 1.3's spare report and
                    buffers, 419 repair buffers, 115 hold cells on lane inputs   carry a repair buffer). Release 1.5 has 13 clusters along    netlist); runs 40 and 41 (DR-14)
                    and the clock trunk), 187.1 um from the nearest cluster, so  the strip (DR-14).
                    no fix there can be made in metal.
   R-49   low       No spare cluster holds a hold delay cell, although hold      Release 1.5: every cluster holds one HB1xp67, tied low and   spare report, failing on a cluster without its
                    repair pads with them (1,205 of the top's 1,233 hold cells   don't-touch, and counts eight logic cells for the share      hold cell and on a hold spare of another cell
                    are HB1xp67).                                                rule.                                                        (bad case, CI); runs 40 and 41, every cluster
                                                                                                                                              complete
   R-50   low       The 1% share and the 7.5% of the period that set the spare   The specification says what each rests on and gives the      specification, sections 13.1 and 13.3 (routed
                    count and the 24 um distance were stated, not derived. The   routed shares. Open at release 1.5 for the next full-layer   shares of runs 40 and 41, release 1.3's
                    routed share is 0.96% in the partition and 0.75% at the top, spin: the share derived from the fix that the clusters       sign-off setup table)
                    and ten partition ends have less than the 66.7 ps that a fix within reach must absorb, and the distance from the slack of
                    at the full distance may take.                               the paths a fix may touch.
   R-51   high      The ECO's scripts called the layout tool's own wiring check  The wiring check is a hook in tools/ that the ECO script     ECO and top layout rerun on release 1.4's
                    and two router options of its own (a check alone and an      sources. The rule check is OpenROAD's own DRC check. The     build, same DEF, netlist and SPEF, both checks
                    untimed route), and the top's tree settings its skew bound.  untimed option is dropped, because the scratch session reads failing on two bad layouts: run 36
                    OpenROAD has no wiring check, and its router and tree        no library. The top's skew bound comes from the tools
                    builder refuse those options, so the flow outside tools/ did include, as the partition's does, and the timing queries
                    not keep to OpenROAD's commands.                             take the scene option that OpenROAD lists.
   R-52   medium    The floorplan check, the SDC read-back and its test matched  The texts stand in tools/. The floorplan check gets its      floorplan check failing on a log with one
                    the timer's messages that the layout tool prints (a warning  pattern as an argument, the read-back sources the lines it   unmatched warning, read-back test failing on
                    code and the lists of check_setup), and runs 23 and 33       parses, and the test asks make for the texts. The quotes are another text, read-back of the hand-off: run
                    quoted tool log lines, outside tools/.                       in tool log excerpts, and the records say in words what the  36
                                                                                 tools reported.
   R-53   low       The README's picture was named the routed top of release     The target draws the rewired top, from which the hand-off    make image-routed-top on run 34's build: run
                    1.4, but its target drew the base top, which release 1.4     views are written, and the README's alt text and caption say 34 (section 5)
                    does not hand off.                                           which top it is.
   R-54   low       The ECO picture marked every spare on a changed net, so the  The picture marks the three spares of the binding in green   make image-eco at d5d5d44 on run 34's build (3 spares and
                    tie nets brought in the west cluster's unused spares, and it and, in yellow, only the wiring of the changed nets that the 10 nets marked): run 34 (section 5)
                    drew the whole wiring of each changed net, so the added      base top does not have, drawn from a DEF that holds that
                    wiring could not be told from the old. Its caption named no  wiring alone. The caption names both colours.
                    colour.
   R-55   low       Release 1.4 had two cell counts, 6,546 and 175,380 from the  The cell record counts the block as handed off, from the     cell record of run 34, written again from its
                    patched synthesis in the README and 6,544 and 175,378 in run rewired top's sign-off report and netlist. Every document    build, adding up to sign-off's
                    34's cell record, which had counted the base top.            gives release 1.4's count as 6 x 28,139 + 6,546 = 175,380.   all_levels_cells: run 34 (section 5)
   R-56   medium    The integration notes said that every base-layer mask and    The notes say what the claim rests on. make records writes   digest record of run 34, equal to the digests
                    every mask from V3 up is release 1.3's. No digest of release the sha256 of the final DEF and GDS of the partition, the    of the same files in its sign-off reports: run
                    1.3's databases was kept, so this rested on equal sign-off   base top and the rewired top, each GDS also with its dates   34 (section 5)
                    figures, and a later change had no digest to compare its     set to zero.
                    rebuilt base with either.
   R-57   medium    The ECO splices its new wiring into the top as DEF text in a None in release 1.4. Open for the next metal-only change:    none yet, open (specification, section 14.4)
                    script of 291 lines, and the masks record reads both tops    wires written through the database, and the changed masks
                    with the parser that it imports from that script, so it does taken from sign-off's frozen check or from a reader that the
                    not check the splice independently.                          splice does not use.
   R-58   low       That every shape that the ECO added lies in a DRC window     Open for the next metal-only change: a record of which added none yet, open (specification, section 14.4)
                    that sign-off checked was worked out once by hand (run 34).  shapes lie in checked windows, and the deck run on windows
                    The windows come from a seed, so the shapes of a later       that cover them all.
                    change may fall outside them unseen.
   R-59   low       The bound of 30 rerouted nets allows two neighbours for each Open for the next metal-only change: a reason for the        none yet, open (specification, section 14.4)
                    changed net, a factor taken from release 1.2's change, while factor, or a bound at the nets that the binding changes.
                    the ECO's scratch layout holds every other wire and moves
                    none (run 34: 10 nets rerouted, none of 36,180 held shapes
                    moved). A change that moved 20 neighbours would still pass.
   R-60   medium    The gated copy of the RTL and its rules (a patch, a sign-off Both latency tests run on rtl/ itself, where release 1.4's   partition latency test on rtl/ and the old
                    configuration and make bench-gated) stopped applying once    probe still fails. The copy, its patch, its configuration    probe's failing test (CI); run 42 (section 3):
                    rtl/ gated its own register-file clocks. The patch does not  and its rules are removed, and DR-11's cover names the gated 4 and 5 cycles, and 5 to 19 receive cycles and
                    apply to the gated rtl/, and the two latency tests that ran  RTL.                                                         lost transmit reads with the old probe
                    on the copy did not run on the RTL that is built.
   R-61   low       The simulator's clock-gate models were remade only when      The Liberty files are prerequisites of the models            dry runs of make: a newer library remakes the
                    their script changed, so a newer Liberty file of the kit     (tb/rules.mk), expanded a second time because the libraries  models, and ci, signoff, sim and handoff are
                    left models written from the old one in place.               are set after the rules are read.                            unchanged (no run record)
   R-62   medium    The ECO's rule check stops on any marker of OpenROAD's       None in release 1.5, which has no metal-only change. Open    none yet, open (specification, section 14.4);
                    check_drc, and OpenROAD's own reading of that check gives 99 for the next one: the stage fails only on markers that the   run 36
                    markers on release 1.4's base top, which the change does not base top lacks or that touch a rerouted net.
                    touch (run 36). Run under OpenROAD, the stage would stop on
                    wiring that no change made.
   R-63   low       The README placed the 99 markers on M1 to M5 within 10 um of The README gives run 36's counts by kind (66 end-of-line     run 36 (section 2)
                    the north and south edges, which no record holds. Run 36     keep-outs, 17 metal spacings, 8 end-of-line spacings, 7
                    recorded their count by kind alone.                          corner spacings and 1 minimum width) and says that their
                                                                                 layers and places were not recorded.
   R-64   low       Run 35 gave make bench-gated 55 s in all, while its parts,   The record gives 59 s and says that the total was corrected  run 35 (section 4)
                    16 s in the simulator's runs and 43 s in sign-off's checks,  from its parts and not timed again, because the target was
                    add up to 59 s.                                              removed with the gated copy (R-60).
   R-65   low       Run 35 quoted two of the simulator's own error lines outside The record says in words which checks failed, and the lines  run 35 (section 3) and its tool log excerpt
                    tools/. The messages of two earlier commits named a tool by  stand in the tool log excerpt of run 35. The two commit
                    its product name.                                            messages stay in the history, and later messages speak of
                                                                                 the simulator, the router and the layout tool.
   R-66   low       The comment of the clock-gate models' rule in tb/rules.mk    The comment keeps only its reason, and the paragraph was     none, style is not checked
                    restated its recipe, and a line of run 36's opening          wrapped again.
                    paragraph was 108 characters long.
   R-67   medium    The flat clock check across the levels found the register    Flat timing also finds the register files by their memory    flat check case with 0 and 1 register-file
                    files by the macro mark, which their view lacks, and the     mark. The check gives flops and register-file clock pins     clock pins in a partition and routed check
                    timer lists only their read clock among the registers.       apart, with the earliest and latest sink by name and each    case with 1, each seen to fail (CI); run 38:
                    Release 1.4's check therefore counted the 48 read clocks     partition's offset, and fails unless every partition has its 44,052 flops and 96 register-file clock pins,
                    among the flops and left out the 48 write clocks.            16 clock pins. The routed partition check names its sinks in skew 19.9 ps across the hierarchy
                                                                                 the same way.
   R-68   low       Run 39 read the hold-margin rule as the largest loss below   The rule counts only the ends estimated from the margin to 2 run 39: 4.3 and 1.4 ps or less in that band
                    20 ps (9.65 and 9.71 ps), from ends that kept 9.4 ps or      ps above it (specification, section 2.4, and R-72).
                    more, while the ends near the 6 and 5 ps margins lost at
                    most 4.3 and 1.4 ps.
   R-69   medium    With a flop in each of the 13 strip clusters (run 40), the   The strip's clusters hold no flop, and the spare report      spare report case with a flop in a strip
                    tree builder balanced the strip flops with the band, skew    fails a strip cluster that holds one.                        cluster (CI); run 41: flat port hold +12.7 ps,
                    across the hierarchy reached 59.0 ps, and flat port hold at                                                               skew 45.8 ps
                    FF failed at -4.6 ps.
   R-70   medium    A trial that left the register-file clock gates on clk let   The gates are held off clk while the tree is built and then  the gate query, seen to stop on the trial's
                    the tree builder put a BUFx12f behind each gate, so no gate  joined to the tree net that lands each macro pin nearest the tree (run 38); run 44: every gate drives its
                    drove its macro pin alone (DR-12).                           flops' mean. The flow stops unless each gate is a clock gate pin alone, pins -10.4 to +16.1 ps from the
                                                                                 of drive 4 or more that drives one pin alone.                flops' mean late arrival at SS, 62.9 ps of
                                                                                                                                              slew
   R-71   high      Run 43 missed hold at FF in the partition by 1.6 ps at       The partition's margin is 10 ps, above run 43's 8.79 ps in   run 44: sign-off hold +5.02 ps, band loss 6.07
                    u_tx.g_lane[2].u_ram.u_macro/raddr_in[5], estimated at 7.19  the band of R-72. Repair still pads only the ends below it.  ps, 975 hold buffers
                    ps, which lost 8.79 ps against the 6 ps margin.
   R-72   medium    The partition's 10 ps margin was said to exceed the largest  One rule: a margin holds when every end estimated from it to make hold-margin, bad cases without a band and
                    loss below 20 ps, but run 44 lost 10.16 ps at an end         2 ps above it loses less than the margin (specification,     with a band loss over the margin (CI); run 44:
                    estimated at 19.30 ps. The specification, R-71 and the flow  section 2.4). make hold-margin reports that band and fails   6.07 ps in the partition, 1.23 ps at the top
                    settings gave three bases for it, and the band just above    when it is missing. Both margins stay open until release
                    the margin was not measured.                                 1.6's layout.
   R-73   medium    The top's 5 ps margin cited run 31's loss of 4.6 ps below 20 The top's margin rests on the rule of R-72, and its band     make hold-margin on run 44's build
                    ps, while runs 39 and 44 measured 9.71 and 6.29 ps below 20  lost 1.4 ps or less (run 39) and 1.23 ps (run 44). Open
                    ps.                                                          until release 1.6's layout.
   R-74   medium    The macro clock pins of transmit lane 2 arrive latest (+16.1 The routed partition check holds each macro clock pin to at  routed check case with a pin 17 ps late at FF
                    and +15.5 ps from the flops' mean late arrival at SS, +4.0   most 13 ps after the flops' mean late arrival at FF, derived (CI); run 44's tables: +4.0 ps at most, within
                    and +3.4 ps at FF, run 44), run 43's miss and run 44's       from the macro inputs' hold and losses (specification,       the bound
                    largest loss below 20 ps are at that macro's inputs, and no  section 7.1).
                    check bounded a pin's offset.
   R-75   low       The routed check's insertion range paired the lowest average Each range and offset of the check is labelled late or       routed check case (CI); run 44: 157.4 to 185.2
                    arrival with the highest late arrival, and its macro offsets average and pairs like with like, and run 44's record says   ps late and 144.1 to 172.3 ps average at SS
                    were averages while run 44's pin table gave late arrivals,   which it gives.
                    so 184.7 and 185.2 ps were read against a mean of 155.1 ps
                    as a 30 ps offset.
   R-76   low       The README gave the top's SLVT share as 1.5% with no line in Run 44's record quotes the top floorplan check's line (SLVT  run 44 (record, opening lines)
                    run 44's records to show it.                                 share 1.5% of 12,737 cells, at placement) and the routed
                                                                                 partition check's slvt_share_pct of 4.3, and the README
                                                                                 cites them.
   R-77   medium    The two register-file clock gate faults held a gate closed   Two finer faults: the receive write gate one cycle late, and faults rx_write_gate_late and
                    or late at every access, so any run caught them at once, and the transmit write gate enabled by the next lane's words.    tx_write_gate_wrong_lane at both levels (make
                    no check held each gate's test enable to scan_en.            make check-gate-scan holds the SE pin of all 16 gates and    signoff); check-gate-scan bad netlists (CI)
                                                                                 each partition's scan_en pin to scan_en through buffers
                                                                                 alone, in the synthesized, placed and final netlists.
   R-78   low       Release 1.4's ECO flow stayed in the tree after release 1.5  The ECO scripts, their tools and tests are removed, since    CI (no reference to the removed files);
                    with no configuration or target that ran it, and             commit d5d5d44 rebuilds release 1.4. The specification's     specification, section 14
                    runs/signoff.csv and doc/images kept rows and a picture of   open items for the next metal-only change stay, citing that
                    the removed configurations.                                  commit. The rows are dropped and run 34's picture moves to
                                                                                 runs/images.
   R-79   medium    The hold hooks renamed the flow scripts' own                 The hooks replace the procedure with one that calls          make check-hold-case (a layout whose input
                    repair_timing_helper, so a change of that procedure would    repair_timing with the project's options, read the inserted  cannot be padded stops the stage); partition
                    quietly bring back repair of every end.                      buffer count and stop the stage when an end stays below the  and top rebuilt byte for byte equal with the
                                                                                 margin or the count cannot be read. The route recipes stop   old and new hooks
                                                                                 unless the log holds the hooks' two lines.
   R-80   low       Commit subjects chained facts with colons and semicolons and Each subject is one plain line of what changed and what it   none, commit messages are not checked
                    named a tool product.                                        gained, and names no tool product.
   R-81   low       Specification 2.4 read as a run log, R-68 to R-71 carried    The text states the rule once, the rows are short, the       none, style is not checked
                    history, comments in the clock tree and hold hooks and the   comments give the action and its reason, the monitor opens
                    partition's settings gave run history in place of the action with its banner, and the README gives sign-off's +4.97 ps.
                    and its reason, the write-gate monitor opened with a
                    summary, and the README's top hold of +5.0 ps differed from
                    the 4.97 ps given elsewhere.
   R-82   medium    Two constant step and wrap flops ended scan chains 6 and 7   Step and wrap bits that hold one value at every speed and    make handoff on the next build (read-back of
                    of a partition, and those chain ends feed scan_in[5] and     grade are tied, and the wrap bit that follows the grade      every SDC passed)
                    scan_in[6] of the partition two places east, so the layout   comes from the grade's register, so no pacing flop holds a
                    tool read two inputs of partitions 2 to 5 as one signal and  constant or a copy of the grade.
                    the hand-off's SDC read-back failed (run 47).
   R-83   high      The six mac_tx_valid inputs reach their retiming flops over  The top's layout asks those six inputs for 30 ps of hold     run 48: the twelve mac_tx_valid ends keep
                    66 to 74 um of band wire, whose routed delay at FF came out  beyond their budget, as the partition's layout asks its      +23.7 to +49.5 ps of hold at FF, and the top
                    up to 28 ps below the estimate, so the top missed hold by    north inputs for 15 ps.                                      +5.38 ps
                    4.0 ps at u_retime_3.tx_refused in every mode (run 47).
   R-84   medium    After a frame cut by an empty FIFO or a disable, the         The bench ends the idle fill at an ordered set and checks    sign-off gatesim of the partition's
                    testbench accepted only idle words until the next start,     the set as usual. The interface notes give the fill as the   synthesized netlist, run faults from seed 1,
                    while the specification's rate adaptation ends the idle fill specification does.                                          and the seven runs on the RTL
                    at the next idle or start entry and then sends an ordered
                    set as written. A random start of the synthesized netlist
                    delayed one lane's lock, and the bench failed an ordered set
                    sent correctly after the fill.
   R-85   low       A pacing accumulator bit stuck at one (mutant of seed 2)     Each port's receive word count must lie within one word of   mutants with seed 2 at the partition: the
                    changed each port's receive word count by less than the      its nominal count plus the extra reads that the high mark    mutant is caught by run speeds
                    bench's tolerance of 0.5% plus 3 words.                      allows.
   R-86   medium    With the pacing registers' constant bits tied, a mutant that The speeds run turns the port speeds by one from each        mutants at both levels with the default draw
                    sets a wrong 100 Mb/s step on port 15 survived, because no   partition to the next in partitions 0 to 3, so every port    (survivor 108 caught by run speeds); a copy
                    run put port 15 of a partition at 10 or 100 Mb/s, and a 2%   number runs at every speed, and holds the spacing of the 10  with port 15's 100 Mb/s step at 51 fails on
                    pacing error on a slow port stays inside a word count over   and 100 Mb/s ports' receive words to their nominal interval  the spacing alone
                    40,000 cycles.                                               within the 15-port arbitration allowance.
   R-87   high      A lane whose four ports' MACs sent remote fault, with an     A PCH idle packet follows any word that closed or was        bench run linkfaults, test 1 (alignment, link
                    idle pair every 999 words, never aligned in 150,000 cycles:  outside a frame, so each idle pair that the MAC rules give   and remote fault at the MAC, also after a loss
                    a PCH idle packet needed the last word sent to be all-idle   at least once in 2,048 words becomes one.                    of lock); fault tx_pch_after_idle
                    as well as two queued idles, so ordered sets gave no PCH,
                    and two ends held each other in remote fault after a core
                    reset of one end.
   R-88   high      After an enable, a restart or a realignment a receive port   Writes start at the aligning block for every port. Until a   bench run linkfaults, test 2 (cases A and B);
                    wrote nothing until a start block of its own with a good     port's first start its decimator keeps one block of each run fault rx_wait_start
                    PCH, so none of 48 ordered sets sent after an enable reached from the phase that it has.
                    the MAC, and none after a realignment or a relock.
   R-89   medium    The receive decoder kept one frame flag a port, with no RX_E Each port runs IEEE 802.3 figure 49-15 in the receive        bench run linkfaults, test 3 (cases A to C,
                    and no look at the port's next block, so a terminate         scheduler, on a class of five kept beside each FIFO entry    sent and received); faults rx_terminate_next,
                    followed by data ended a good frame and data after an error  and the class of the entry after the head. A terminate at    rx_error_control, rx_error_state and
                    block became error words. Both sides counted /E/ among the   the head of an open frame waits for that entry. A control    tx_error_word_control
                    control characters of type C, so a word of /E/ was coded as  word or block holding /E/ is of type E on both sides.
                    a control block and the data after it as error blocks.
   R-90   medium    The idle packet flag was reloaded with the substitution      The flag follows the blocks that the decimator keeps: a kept bench run linkfaults, test 4 (plain and with
                    itself, so after a PCH idle packet every further T0 block of idle packet start sets it and the port's next kept block     /E/ in lane 1); fault rx_idle_packet_flag
                    the port was written as an idle word instead of an error     clears it.
                    word.
   R-91   medium    A later copy of a start block with an invalid sync header    A block with an invalid header leaves the start history      bench run linkfaults, test 5 (10 and 100 Mb/s,
                    cleared the start history, so the next good copy restarted   alone, and at 1 Gb/s a broken block in the third place of a  and three 1 Gb/s cases); faults
                    the decimator and the frame got a second start and an error  start run is taken for a start copy.                         rx_previous_start and rx_third_copy
                    word (100 Mb/s, 10 Mb/s). At 1 Gb/s a broken third block of
                    a start run was taken for the next word and shifted the word
                    phase.
   R-92   medium    A receive port disabled or restarted inside a frame cleared  A port restarted in RX_D or RX_E sends one error word at its bench run linkfaults, test 6 (disable and
                    its frame state, so the frame at the MAC ended in local      next turn and goes on from RX_C. Words ordered before the    speed change); faults rx_restart_in_frame and
                    fault or idle words with no error word.                      restart still reach the MAC.                                 rx_restart_kill
   R-93   medium    The receive class flop of each FIFO entry (256 a partition)  None in this release: IEEE 802.3 figure 49-15 needs the      synthesis and floorplan of run 54; floorplan
                    and the pacing registers take the partition's netlist to     class. The miss stands in the pending list as                script's case over the ceiling in tests/cases
                    56.4% of its frozen core at the floorplan, over the target   partition_starting_utilization, and the floorplan script
                    of 54% and the floorplan script's 56%. The die area is       prints it as open.
                    locked.
   R-94   high      A lane whose MACs send link fault signalling in bursts       While a port's PCH idle packet is due, the first all-idle    bench run linkfaults, test 8 (four ports of a
                    within the rules of section 4.1 never aligned. Between       word written directly after a written all-idle word is never looped-back lane in remote fault, bursts of 14
                    bursts the transmit FIFO held three words, so each burst     deleted, so one pair reaches the head and becomes the        and an idle pair every 461 cycles), which
                    took it above the high mark by the time the idle pair's      packet. Later idles are deleted as before, so the deletion   failed before the change; bench run regs,
                    second idle was written, that idle was deleted, no two idle  trials' bursts do not fill the FIFO, and a pair kept above   deletion trials; test 11, in which every pair
                    entries ever reached the head and no PCH was sent.           the high mark owes one deletion (R-106).                     written whole becomes a packet; faults
                                                                                                                                              tx_pair_deleted and tx_deletion_owed
   R-95   high      A frame whose start had a bad PCH CRC, directly after        A start with a bad PCH CRC is written as an all-idle block,  sign-off gate-level runs of run 54 from three
                    another frame's terminate, was dropped whole, so the         which gives the terminate its next entry, and the rest of    random seeds; bench run linkfaults, test 7
                    terminate waited at the head of its FIFO with no entry after its frame is dropped.                                        case B
                    it, counted as an underrun, and the good frame ended in an
                    error word and local fault (gate-level run from a random
                    start state, run 52).
   R-96   medium    A speed change between a PCH idle packet's start and its     The flag follows the far end's kept blocks alone and is kept sign-off gate-level runs of run 54; fault
                    terminate cleared the receive port's idle packet flag, while over a restart. Only a kept idle packet start sets it.       rx_idle_packet_flag
                    the far end still sends the terminate after a port change,
                    so it gave an error word outside a frame (gate-level run,
                    run 52).
   R-97   low       While a lane lost lock, the bench allowed a port four error  The bench allows nine.                                       gate-level run faults from seed 3 and the RTL
                    words, taking lock to fall at the 16th bad header. The                                                                    from seed 25, which failed before the change
                    64-header window can restart inside a burst, so up to 8 bad
                    blocks of one port arrive, and a port in RX_D or RX_E adds
                    one error word when its link falls.
   R-98   medium    Three mutants of the receive lane decoder survived (run 52): Bench run linkfaults gains test 7, with each of the three    each mutant applied by hand fails test 7;
                    the lane-4 O code 0xF of a 0x55 block, the flag reset at an  cases checked exactly at the MAC.                            mutants of run 54
                    alignment, and the step condition of the bad-CRC drop,
                    because no run received a signal ordered set in lane 4, a T0
                    as a port's first block after an alignment, or a bad-CRC
                    frame outside a fault window.
   R-99   low       A terminate written just before a slot error or a loss of    None in this release: the lane's alignment is lost at that   reasoning only; no bench run reaches it
                    lock waits for an entry after it, and writes for the lane    point. Listed as open.
                    stop until it is aligned again, so a good frame that ended
                    there gets an error word at its end.
   R-100  low       From some random start states (faults seed 15, offset seeds  None yet: the gate-level runs carry no assertions and pass.  RTL bench in the sign-off command's simulator
                    10 and 15) the RTL bench stops at time 0 on the transmit     Listed as open.                                              from those seeds
                    FIFO's pop assertion, whose reset term is itself random
                    before the first clock edge.
   R-101  high      At 1 Gb/s the decimator was in step with the far end's runs  The first copy of a terminate, like that of a start, sets    bench run linkfaults, test 9 (1 Gb/s frames
                    of 2 and 3 only after a start's first copy. Since every      the phase and its run is measured. The frame in progress may across a relock and an enable, each over five
                    block is written from the aligning block on, a decimator out lose or repeat data words before its terminate, the          event offsets), which failed before the
                    of step after an enable, a restart, a realignment or a       terminate is written at most once, as an idle where it is    change, and test 10; faults rx_terminate_phase
                    relock kept two copies of some words and none of others, and the port's first written block (R-105), and the next frame   and rx_terminate_first
                    when the lost word was the terminate the next frame's start  reaches the MAC whole.
                    came out as an error word and that frame was lost.
   R-102  medium    The register-file clock gates joined the tree only at nets   The join looks 50 um round each gate, which takes in a net   routed partition check of run 64 (macro pins
                    within 25 um. Some gates had no net above the leaves in      above the leaves for every gate.                             -25.9 to -6.4 ps from the flops' mean late
                    reach (the nearest stood 25.0 to 28.9 um away), joined a                                                                  arrival at FF, skew 30.0 and 30.9 ps); run
                    leaf, and landed their macro pins 33 to 49 ps after the                                                                   60's check gave -13.6 to -3.6 ps and 12.9 and
                    flops' mean at SS. Run 54's transmit lane 1 pins came out                                                                 17.2 ps; the check's bad case in tests/cases
                    +17.9 ps late at FF against the 13 ps bound, with 53.9 ps of
                    skew against the 50 ps plan.
   R-103  medium    The partition views' minimum period at 800 ps followed each  After the tree, the ends below 90 ps at 888.9 ps get         sign-off of run 72: views 765.5 ps, setup at
                    build: 865.0, 854.8, 791.7 and 857.7 ps on nearly the same   threshold swaps alone at both levels, no end that swaps      800 ps +39.1 ps (partition) and +32.4 ps
                    RTL. Repair stopped 10 ps above 888.9 ps, and the layout     cannot close stops them (R-108, R-110), and no later setup   (top); run 60 gave 780.1 ps, +26.2 and +17.7
                    tool's own timing, from which the view takes its period,     repair changes a threshold.                                  ps
                    read the CRC cone up to 14 ps slower than sign-off. A
                    threshold swap step at a 60 ps margin was then undone by the
                    finish of the next setup repair, which put 1,357 cells back
                    to slower thresholds for leakage.
   R-104  medium    Tests 1, 2 and 7 of bench run linkfaults took 20 bad sync    Tests 1, 2 and 7 send 32 bad headers, of which one window    gate-level run of the top's final netlist from
                    headers for a loss of lock. Lock falls at the 16th invalid   holds 16 whatever its phase. Test 9's case A keeps 20,       seed 1 with the fixed bench; sign-off gate-
                    header of a 64-header window, and the window may restart     placed for its decimator point, so one of its trials may     level runs of run 58
                    inside the burst, as IEEE 802.3 figure 49-14 gives, so that  keep lock; listed as open.
                    neither window holds 16. In the top's gate-level run from
                    random start state seed 1 (run 56) lane 1 stayed locked, its
                    MACs never went back to remote fault and test 1 failed.
   R-105  high      At 1 Gb/s the frame after a link event was lost where the    A terminate that would be a receive port's first written     bench run linkfaults, test 10 (lanes 3, 19 and
                    terminate of the frame in progress was the port's first      block after an enable, a restart, an alignment or a relock   20 relock at six points each, from the last
                    written block. The port was in RX_C after the event, figure  is written as an all-idle block, so the port stays in RX_C   data word's copies through every terminate
                    49-15 takes a terminate there to RX_E, and in RX_E the next  and the next start is decoded, at every speed                copy; lane 22 enabled in seven trials on each
                    start is an error word. An enable or an alignment on any     (specification, sections 6.3 and 6.4). One flag a port, set  copy of 2- and 3-copy terminates and on data
                    copy of the terminate cleared the terminate history, so that by the event and cleared by the port's first kept block,     copies), 12 failures before the change and
                    copy was kept, and after a realignment or a relock the       marks it. Test 7's cases C and D, whose T0 is the first      none after; fault rx_terminate_first; model
                    decimator's old phase could drop every remaining copy of the block after an alignment, now expect idle words alone. With  tests. Lane 3 was added for a top-level mutant
                    last data word. 2 of 6 relock runs and every enable on a     this rule the idle packet flag's reset at an alignment no    of the flag's clear drawn in lane 3 of
                    terminate copy lost the next frame.                          longer changes any word at the MAC.                          partition 0 (CI run 61). Applied by hand to
                                                                                                                                              every port it fails lane 3's trials, but sign-
                                                                                                                                              off's draw of it still survives in run 62. The
                                                                                                                                              draw names no port, and test 10 puts a
                                                                                                                                              terminate first on port 0 alone, so a better
                                                                                                                                              test puts one first on each port of lane 3;
                                                                                                                                              listed as open. Test 10 aims each enable on a
                                                                                                                                              far-end timing with about 5 cycles of margin,
                                                                                                                                              sweeps the phase before a lock loss over five
                                                                                                                                              points only, and does not check the words of
                                                                                                                                              the frame in progress.
   R-106  high      A transmit port whose MAC sent only ordered sets and spare   An idle kept for a due PCH idle packet above the high mark   bench run linkfaults, test 11 (lane 7 at -100
                    idle pairs never had an idle deleted. The pair's first idle  owes the port one deletion, taken by its next all-idle word  ppm, remote fault with a pair every 79 words,
                    follows an ordered set and is not deletable, and each pair   above the high mark even after an ordered set or an error    13 words ahead, 112,000 cycles), 8 failures
                    came more than 32 words after the last packet, so the PCH    block, never directly after a terminate in lanes 4 to 7      before the change and none after; fault
                    rule kept every second idle. A lane 100 ppm slow with MACs   (specification, section 5.4). One pair is kept and the next  tx_deletion_owed; model tests at a pair every
                    13 words ahead overflowed after about 650,000 cycles, taking loses its first idle, so at least 244 ppm is deleted and     40, 79 and 200 words. Test 11 also requires
                    away the 488 ppm that section 4.1 gives such a port.         every second pair still becomes a packet.                    the first pair two words above the high mark
                                                                                                                                              to stay whole and the next to lose its first
                                                                                                                                              idle alone, which catches two mutants that
                                                                                                                                              survived run 60's first call. The inverted
                                                                                                                                              reset value of the late-terminate flag
                                                                                                                                              survives and changes no word, since a deletion
                                                                                                                                              is owed only after a written idle has set it.
                                                                                                                                              The occupancy bound passes at exactly the high
                                                                                                                                              mark, and the occupancy is derived from the
                                                                                                                                              bench's write and read timing at the macro and
                                                                                                                                              scheduler.
   R-107  high      A transmit port whose MAC sent frames longer than 32 words   A port that owes a deletion keeps no pair until it has paid  bench run linkfaults, test 12 (lanes 2 and 15
                    with the terminate in lanes 4 to 7 never had an idle         (specification, sections 5.4 and 5.5). The next pair above   at -100 ppm, eight ports of 1,518-octet frames
                    deleted. Each gap's first idle follows the late terminate    the high mark then loses its second idle and the pair after  with the terminate in lane 6, a spare every
                    and is not deletable, so the second idles of pairs were the  it is kept again, so of two pairs above the high mark at     1,827 or 369 words, 13 words ahead, 112,000
                    only deletable words, and the PCH rule kept each of them,    least one loses an idle, at least 244 ppm is deleted         cycles), 89 failures before the change and
                    since the packet was due at every gap. The deletion that a   whatever the frame length and terminate lane (section 4.1),  none after; fault tx_owed_pair_kept; model
                    kept pair owed (R-106) waited for an idle that such a stream and every second pair still becomes a packet. Ports that     tests of such frames at a spare every 200 and
                    never gives. With 1,518-octet frames, lanes 100 ppm slow and send only ordered sets keep the behaviour of R-106.          369 words, which overflow 10 times under the
                    MACs 13 words ahead, the FIFOs stood at 14 and 15 of 16                                                                   old rule. Run 64's sign-off caught the fault
                    words within 112,000 cycles and kept rising, so a MAC word                                                                at the partition (22 of 22) and drew no new
                    would be lost.                                                                                                            surviving mutant at either level. The window
                                                                                                                                              holds 7 to 15 pairs a port and is far too
                                                                                                                                              short for the overflow itself, so the test
                                                                                                                                              bounds the rule and the lane's words; it does
                                                                                                                                              not bound the FIFO's fall to the high mark,
                                                                                                                                              which its notes show.
   R-108  high      The layout of the long-frame mend (run 63) missed 800 ps:    The swaps of both levels close every end within reach,       sign-off of runs 64 and 72: partition setup at
                    the partition by 39.9 ps on the lane decoders' CRC match and whatever the worst end, and the partition's swap margin is   800 ps +39.1 ps, top +17.5 and +32.4 ps, and
                    17.9 ps on the receive scheduler's accumulator, and the      90 ps, so that its ends aim at 798.9 ps by the estimate      the top's minimum period at the partition pins
                    top's minimum period at the partition pins by 45.8 ps. The   (specification, section 15). Swaps keep each cell's          765.5 ps; run 63's slack checks for the layout
                    threshold swaps after the tree go by the worst end, and      footprint, so the cell area does not change.                 before the change
                    stopped after 3,520 cells on the accumulator, which swaps
                    could not bring to the margin. Their margin of 60 ps at
                    888.9 ps also aims at 828.9 ps, while sign-off reads the CRC
                    cone only 8 to 13 ps faster than the layout's estimate, so
                    run 60 had met 800 ps only because its swaps overshot the
                    margin.
   R-109  low       The check of the register-file clock gates' test enable      The check follows CKINVDC cells as inverters, with their     tests/test_gate_scan.py: a pair of clock
                    followed INV cells with their polarity but not the kit's     polarity, and still fails on an odd count.                   inverters passes and a third inverter fails,
                    CKINVDC clock inverters. In run 64's routed partition the                                                                 and the test fails on the check before the
                    layout's rebuffering put six inverters, one of them a                                                                     change; the check passes on run 64's netlists
                    CKINVDCx16, between scan_en and the SE pins of transmit lane                                                              of both levels
                    1's two gates, and the check reported both gates as cut off
                    from scan_en, which stopped CI and the project checks after
                    sign-off.
   R-110  high      The top's cell area in run 64 was 1,715.8 um2, over its goal The top's layout gives the paths from scan_en for setup the  sign-off of run 72: top cell area 1,651.4 um2,
                    of 1,708 um2 (1,661.3 um2 in run 60). The layout times the   time that shift mode gives them, after its own 100 ps at the setup at 800 ps +32.4 ps, shift mode's worst
                    top with scan_en free, at 888.9 ps and 100 ps outside, and   port, and times their hold as before. With that alone the    setup, a scan_en to SE path, +1,732.9 ps at
                    its repair after the tree sized 1,160 cells up, 504 register register slices' counters missed 800 ps by 7.8 ps (run 71),  WC; CI of run 73 built the same DEFs; records
                    flops of the east slices and retiming stages among them      since a swap margin of 60 ps aims at 828.9 ps, so the top's  of runs 64 and 66 to 72
                    (43.9 um2), and added 709 buffers, most for the scan_en to   swap margin is 90 ps, as the partition's (specification,
                    SE paths at the east end; run 60's repair sized 323 cells up section 15). Five earlier trial layouts (runs 66 to 70) that
                    and added 326 buffers. Sign-off holds scan_en at 0 in the    changed the repair on global routes or the design repair's
                    mission modes and times those paths for setup in shift mode  slew margin were not taken.
                    alone, with 3,000 ps after the tester's 2,000 ps. Each new
                    partition layout moves these paths through the partition
                    views.
   ====== ========= ============================================================ ============================================================ ==============================================

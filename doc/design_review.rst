.. ============================================================================
.. design_review.rst    Review findings of the pimc plan
.. ============================================================================

======================
Design review findings
======================

1. Findings
===========

The plan of the block was reviewed against the requirements before design
work began. Each finding gives the failing case, its severity, the fix taken
into the specification and the test or run that covers it. Findings R1 to R11
come from that review. Findings S1 to S3 were found while the specification
was written. Findings R12 to R16 come from a second review of the plan and the
specification.

.. table:: Review findings

   ====  ========================================================  ========  ========================================================  ==================================
   Id    Failing case                                              Severity  Fix or reason for none                                    Covered by
   ====  ========================================================  ========  ========================================================  ==================================
   R1    A path enabled with its receive stream running found no   high      Receive indices below D pass through without an entry.    bench runs ``modes`` (enable in
         prepare entries in its first slots, so samples were lost            The engine starts at reference index 0 and has D samples  mid-stream at D = 6) and
         or paired wrongly with no alarm.                                    of head start. A missing entry is a pass-through with     ``errors`` (lagging reference,
                                                                             alarm, index advance and a discarded late entry,          alarm, recovery)
                                                                             reproduced by the model.
   R2    A configuration word on path 0 during the workload        high      Configuration words take no slot and no delay-line port   bench run ``load``
         always fell inside a sample's four-cycle window and was             and may use any cycle of path 0's bus. The window counts
         dropped.                                                            samples only.
   R3    The slice column could not hold the write history and     high      Only read, product, write and FIR registers are sliced.   runs R02 to R04 and the slice
         the carried read data as bit slices (138% of its rows).             The history and the carried read data are ordinary        check (976 of 976 in their slots
                                                                             registers beside the bank cluster.                        after routing)
   R4    A run of seven or more occupied slots of one path needed  medium    The engine latency is L = 16 and the queue holds 6        bench run ``burst``
         an engine latency of at most 12 cycles with a four-entry            entries. D >= 6 covers L at the highest rate.
         queue.
   R5    An apply word took effect while earlier samples of the    medium    Step, enable and working taps are captured in cycle 0     bench run ``config``
         path were between their step and their write.                       and carried to the write. APPLY copies the shadow set
                                                                             into the working set.
   R6    A load just after a disable was overwritten by the        medium    A load is held until 12 cycles after the first disabled   bench run ``modes``
         path's last writes in flight.                                       slot, and is written in a slot of its path's write
                                                                             phase.
   R7    No ASAP7 scan flip-flop has an asynchronous reset.        medium    Every register clears synchronously from a two-flop       bench run ``reset``, four-state
                                                                             synchronizer, and the minimum reset length is counted in  reset check
                                                                             clock cycles (see R16).
   R8    Clock gates over large groups added a tree level and      medium    Gates over large groups are cloned at leaf level into     run R04 and make check-clock,
         about 366 ps of insertion delay against 350 ps.                     groups of at most 24 and hung with the macros on          open: 447.3 ps at SS, 1,437 sinks
                                                                             leaf-buffer inputs. Clock wires are estimated on M5.      over 350 ps
   R9    The IR drop at the bank cluster reached 3.7% to 7.6%      medium    Feed points on M9 on a 40 um bump array per rail, with a  run R04 ir, open: VDD 8.17% and
         with one feed point a 50 um bump.                                   bump of each rail over the cluster. Over the banks the    VSS 6.88% at bank 2 with the 40 um
                                                                             M5 straps stand at a fifth of the core pitch. The upper   bump array; no estimate was made
                                                                             straps are not yet denser there.                          at the floorplan
   R10   About 56,000 cells at TAPS = 3 did not fit a 21,000 um2   medium    The core is sized from the synthesis, which also sets     runs R01, R03, R06 and R08,
         core at 52%.                                                        TAPS. The gradient and FIR products were made smaller     open: 96,618 cells synthesized
                                                                             without changing a result bit (R06, R08), and the core    and 98,629 placed against
                                                                             is 212.7 x 157.7 um.                                      50,000
   R11   The merge taps counted as 4, 8 and 12 cycles back picked  low       The taps are 1, 5 and 9 cycles before the merge in cycle  bench runs ``burst`` and ``loop``
         another path's writes, so in-flight updates were lost.              12.
   S1    The envelope of a full-scale complex sample reaches       medium    The envelope is rounded to 12 bits over 0 to 32767 and    bench run ``random`` (full-scale
         sqrt(2) of full scale, so a 12-bit envelope of rounded              saturates above it, so all 32 segments are in use and     samples)
         12-bit components left segments 23 to 31 unused.                    the corners share the last segment.
   S2    A pending load of a path that is enabled again could      medium    An ENABLE of a path is refused while a load of the path   bench run ``errors``
         meet the path's own scatter write in the same cycle.                is pending.
   S3    A miss with earlier branch outputs in the FIR history     low       A pass-through sample gives e = r exactly, with no FIR    bench runs ``errors`` and
         would add their taps to a sample that has no reference.             contribution, and shifts a zero output into the history.  ``modes``
   R12   A path enabled in cycle E, with reference sample k in a   high      Receive index 0 is the first receive sample accepted in   bench run ``modes`` (line rate,
         slot before E and its receive partner in a slot at or               or after the cycle in which reference index 0 was         receive 0 to 3 cycles late, enable
         after E. Both indices counted from E, so the partner                accepted. Earlier receive samples pass through without    word in each cycle of a sample
         became receive index 0 without its reference, and every             an index. The pairing does not depend on the enabling     period), model self-tests
         later sample of the enable was paired one sample off,               cycle while each receive sample is accepted 0 to 3
         with no alarm.                                                      cycles after its reference partner, at any rate.
                                                                             Counting from the slot of reference index 0 was not
                                                                             enough, because at the line rate a receive stream 1 to 3
                                                                             cycles late still moved the pairing.
   R13   A path disabled and enabled again a few cycles later,     medium    None needed. Every entry of the path is discarded in the  bench run ``modes`` (DISABLE,
         with prepare entries queued and in flight and samples in            disabling and in the enabling cycle, and samples in       DELAY and ENABLE at every spacing
         the pipeline. A result of the earlier enable could be               flight at an enable write no FIR history after the        from 1 to 20 cycles)
         popped by the new receive index 0 or could write the                clear. The specification now says so for a quick disable
         cleared FIR history.                                                and enable. The history part cannot be seen at the
                                                                             ports, because at least D pass-through samples refill
                                                                             the history first.
   R14   An APPLY followed at once by TAP words for the next       low       None needed in the design, which has one shadow and one   bench run ``config`` (tap words
         setting, read against the wording "double-buffered taps             working set a path. APPLY copies the shadow set, which    right after each of 16 applies,
         with a bank select". The words would rewrite the bank               keeps its values, and each sample carries the working     one tap of two rewritten)
         that samples in the pipeline still read, and rewriting              set of its slot to its write. The wording of the
         one tap and applying would bring back older values of               specification is corrected.
         the others.
   R15   A STAGE word while a load was pending changed the staged  medium    A STAGE word while a load is pending is refused with the  bench runs ``errors`` (refused
         word that the load was about to write, and which value              alarm of the path in its path field, and the staging      STAGE word, old value read back)
         landed was left open.                                               register keeps its value. The specification gives the     and ``load`` (35 loads at the
                                                                             smallest spacings of LOAD, STAGE and ENABLE words.        smallest spacing)
   R16   rst_n falling at any point of a cycle cleared the         medium    The synchronizer is two plain flip-flops that sample      bench runs ``reset`` and
         synchronizer flip-flops at once, so the internal reset              rst_n, so both edges are synchronized. The block clears   ``random``, four-state reset
         reached the synchronous reset inputs of every register              at the end of the third cycle with rst_n low, and the     check, model self-tests
         with no timed path and could change inside the setup                minimum reset length is three cycles.
         window of their next edge.
   ====  ========================================================  ========  ========================================================  ==================================

2. Layout findings
==================

The layout of runs R15 and R16 was reviewed against the sign-off targets.
Its findings carry identifiers of their own, by class: S for setup, E for
the ECO, L for slew, P for power, H for hold, T for test, Z for size and V
for the picture. Each row gives the failing case, its severity, the fix and
the run that covers it.

.. table:: Layout findings

   ====  ========================================================  ========  ========================================================  ==================================
   Id    Failing case                                              Severity  Fix or reason for none                                    Covered by
   ====  ========================================================  ========  ========================================================  ==================================
   S1    The spline's bank products missed setup by 58.6 ps once   high      Open. Their gates lie 60 to 65 um west of both slices,    run R17, section 4
         extracted, with about 23 fF of wire at each end of the              across the bank, and read +20.6 ps at placement, so no
         path (R16).                                                         repair before routing sees them. A fence around the
                                                                             column failed legalization (R17). Fixing the weight
                                                                             copies beside the product slots left the logic
                                                                             outside the column, which the slices fill, and the
                                                                             products failed first at global route, -68.6 ps
                                                                             (R20, section 6). A wider column is a change of the
                                                                             floorplan.
                                                                             The products no longer fail setup: none of R21c's
                                                                             endpoints is below 0 ps. The structure stays open.
   S2    The FIR conjugate tap products and ``fir_sum`` missed     high      Met in R21c. The clock gate taps moved to the feeder's    runs R17 (sections 3 and 7),
         setup within 7 ps of S1 (R16).                                      output net (S4), and the ECO swaps the failing paths to   R18 (section 3) and R21
                                                                             SLVT: -28.9 ps on 29 endpoints (R18). The FIR product     (sections 4 to 8)
                                                                             registers' slots at the centre of the slice column leave
                                                                             about 19 fF of wire after their last gate. R18's
                                                                             worst paths lost 24 to 72 ps to clock skew (run R19,
                                                                             section 3): useful skew after the tree (S4) took setup
                                                                             to -15.1 ps on 19 endpoints (R19) and, with the later
                                                                             move only, -24.9 ps on 9 endpoints with the clocks
                                                                             passing (R20). The worst path's last gate drives 54 um
                                                                             to its slot; operand registers fixed beside the slots
                                                                             cut the conjugate products' D wires from 58.9 to
                                                                             24.6 um at placement (R20, section 6).
                                                                             With only the FIR operands fixed (FIR_OPERANDS=1, now
                                                                             the default): -13.2 ps placed, -19.1 ps after the tree,
                                                                             -9.5 ps on one endpoint after the ECO (R21, into
                                                                             fir_sum_q[5][21], all SLVT but its capturing register).
                                                                             The ECO now swaps the capturing register too (-1.6 ps,
                                                                             R21b), and a stage after it gives that register's
                                                                             useful-skew delay buffer the slower RVT flavor: +0.2 ps
                                                                             in the flow, setup met at SS in the sign-off of R21c.
   S3    Placed setup of -34.4 ps became -48.9 ps after the tree,  high      A 25 ps margin at placement made the placed slack worse   runs R17 (sections 2 and 7) and
         -70.4 ps at global route and -58.6 ps extracted (R15).              (-42.9 ps, 9.5 ns TNS) and was taken back. The tree       R21 (section 3)
                                                                             repairs to a 15 ps margin, and the ECO repairs the
                                                                             extracted routed block by Vt swaps. At global route
                                                                             the setup repair's own estimate read 38 ps better
                                                                             than its changes once legalized and routed (-27.5
                                                                             against -65.6 ps, R21); each repair is now legalized
                                                                             and routed before the next, and sizing, Vt and pin
                                                                             swaps after the hold repair end the stage at -27.1 ps
                                                                             against -65.6 ps on the same tree (R21).
   S4    Flop skew of 87 ps at SS, with insertion up to 303.9 ps   medium    Registers behind clock gates were clocked a stage early,  runs R17 (section 3), R18
         of 350 ps (R16).                                                    so paths into them lost up to 114 ps. The gate taps now   (section 2) and R21 (section 6),
                                                                             hang beside the leaf buffers: -47.7 ps after the tree     check-clock, clocks
                                                                             against -76.0 ps (R17). That clocked the ingress's gated
                                                                             port registers 63.3 ps from the mean (R17); the gates of
                                                                             port registers now hang on the feeder's net without a
                                                                             tap (R18): 28.3 ps at SS, none over. Useful skew (R19)
                                                                             delays registers whose launched paths have slack;
                                                                             its moves of registers to an earlier clock failed the
                                                                             clock slew and port skew and were removed (R19,
                                                                             section 6). With the later move only, the clocks pass:
                                                                             port skew 29.2 ps at SS, clock-pin slew 43.6 ps at TT,
                                                                             latest flip-flop 321.9 ps at SS (R20). R21c gives one
                                                                             delay buffer, whose register still failed setup after
                                                                             the ECO, the slower RVT flavor (flow/eco_clock.tcl),
                                                                             under the latest plain-leaf register: latest flip-flop
                                                                             322.7 ps at SS, port skew 25.9 ps, clock-pin slew
                                                                             55.5 ps at TT (R21c).
   E1    The ECO rerouted every signal net for one hold buffer,    high      Extraction stripped the router's patches from the         runs R17 (sections 6 and 8) and
         and its GDS failed drc, lvs and routing; setup repair on            database that the ECO then wrote. The routed block is     R18 (section 3)
         the routed database stopped with RSZ-0074 (R15).                    now extracted in a session of its own, and the ECO swaps
                                                                             cells to SLVT without touching a wire until the slack
                                                                             levels off. Hold buffers and a reroute of the changed
                                                                             nets come only below 0 ps. The ECO's GDS passes drc, lvs
                                                                             and routing; setup went from -66.1 ps to -28.9 ps (R18).
                                                                             Sizing and buffering with the incremental router ran
                                                                             (RSZ-0074 gone with placement estimates for the changed
                                                                             nets, -35.0 to -28.4 ps on R17), but its detailed route
                                                                             took up the whole block at 41.8 GB and was stopped; it
                                                                             stays off in the chain (ECO_SIZE=1). Three paths per
                                                                             failing endpoint and two idle rounds before stopping
                                                                             took R20's routed block from -24.9 to -8.1 ps in a
                                                                             trial that grew to 27.5 GB (R20, section 8). The ECO
                                                                             now takes five paths per endpoint in sessions of six
                                                                             rounds that keep the state between them (10.5 GB peak
                                                                             a session on R20's block).
                                                                             The rounds take each path's capturing register as a
                                                                             candidate too: on R21's routed block 13 rounds in three
                                                                             sessions swapped 118 cells, none taken back, from -24.8
                                                                             to -1.6 ps, with no wire moved (R21b, against -9.5 ps
                                                                             without the registers).
   L1    53 pins over the 0.32 ns slew limit at SS, worst          medium    Every repair_design keeps 20% of the slew limit and 10%   run R17, section 8 (electrical)
         0.444 ns (R16).                                                     of the capacitance limit in hand. No pin is over (R17).
   P1    Static drop of 3.59% on VDD and 3.55% on VSS at bank 1    high      M7 at half its pitch: 2.63% and 2.36% (R17). The          run R17, sections 5 and 8 (ir)
         against 3% (R16).                                                   estimate at placement places the rest in the M5 straps
                                                                             at the north-west corner of bank 0, where M5 at 2.7 um
                                                                             would halve it.
   H1    Hold at FF of +5.3 ps in both modes (R16).                medium    The ECO takes back every swap that leaves a cell's hold   runs R17 (section 8) and R18
                                                                             slack under 4 ps. +0.7 ps at FF in R18; +9.6 ps at FF
                                                                             in R19, whose tree has 7,244 hold buffers; +7.3 ps in
                                                                             both modes in R20.
                                                                             +8.5 ps in both modes in R21 and R21c.
   T1    Both sign-off modes held ``scan_en`` by case analysis,    low       Shift mode times ``scan_en`` with the 4 ns budget of the  run R17, section 8
         so no mode timed its tree.                                          shift ports. The integration notes give its settling
                                                                             time.
   Z1    105,425 synthesized cells against about 50,000 planned    medium    The specification derives the planned size by unit        ``make synth-units`` (R17)
         (R15).                                                              (section 10.2): about 120,000 cells routed.
   V1    The README's routed picture showed only wires.            low       The picture shows the floorplan: macros, slice column     runs/layout.png
                                                                             and pin groups.
   ====  ========================================================  ========  ========================================================  ==================================

3. Release 1.1 findings
=======================

Release 1.1 adds the saturated-residual alarm to release 1.0 as a functional
ECO. The change was reviewed as a change of the architecture, against the
requirements, the plan of the release and the released documents. Rows F1 to
F3 come from the review of release 1.0's hand-off and layout, rows F4 to F8
from the review of the plan of 1.1, row C1 is the change itself, rows C2
and C3 come from the review of the change against the released documents, and
row C4 comes from the analysis of a surviving mutant. Each
row gives the failing case, its severity, the fix and the test or run that
covers it.

.. table:: Release 1.1 findings

   ====  ========================================================  ========  ========================================================  ==================================
   Id    Failing case                                              Severity  Fix or reason for none                                    Covered by
   ====  ========================================================  ========  ========================================================  ==================================
   C1    A residual clipped to 0x7FFF or 0x8000 raised no alarm,   medium    The compare reads the difference registers in cycle 7     bench run ``saturate`` of the
         so the radio's software could not tell a diverged                   apart from the rounding and sets a flag of the lane in    patched copy, bit-exact with the
         spline or a full-scale receive sample from a good                   s+8; the alarm register ORs it into its causes, so it     patched model; the sign-off of
         residual.                                                           rises in s+9. Samples without an entry never set it.      release 1.1
   C2    The ECO puts its four flops on chains 7 to 10, which      medium    The integration notes give the chains of 1.1 (0 to 10     scan-shift of release 1.1
         grow to 851 and invert, while the documents still gave              at 851, inverted, 11 to 15 at 850, true, 13,611 flops),   (``make signoff``)
         1.0's chains, so a test program built from them fails.              and the specification says that shift mode changes.
   C3    The rule that a configuration word acts on slots t+2      low       ALARM_CLEAR is stated apart: it clears what was set       bench run ``saturate``
         and later did not hold for ALARM_CLEAR, whose clear in              before t+1, so a saturated residual with slot t-7 or
         t+1 misses the saturation set of slots t-7 to t+1.                  later survives it (specification sections 4.6 and 7.3).
   C4    The control mutant ``history_clear[0]`` stuck at 0        medium    Release 1.1's run ``load`` gains hold rounds after a      bench run ``load`` of the patched
         survived both benches, and the bench notes called it                second reset: each path is disabled in mid-traffic and    copy, mutants 20 of 20 control
         equivalent. The net also restarts path 0's load hold                loaded in the next cycle, a STAGE, LOAD or ENABLE word    (R26); the bench of release 1.0
         after a DISABLE, and no case of 1.0 loads path 0 after              in the hold must be refused and the same word in the      stays as released and keeps the
         disabling it, so an early load write went unseen.                   write cycle taken (specification section 6).              survivor (tb/README.rst)
   F1    The hand-off's constraints sourced the sign-off           medium    The hand-off writes two self-contained sets: a block SDC  ``make handoff`` (SDC check),
         command's helper file by its install path and called                per mode for the netlist with SPEF, its budgets on the    ``make handoff-sdc-bad``,
         ``at_mean_arrival``, so the chip's tools could not read             reference register's clock pin, and a budget SDC per      ``make readback``
         them with the views alone.                                          corner for the Liberty views, counted from the mean
                                                                             arrival at the port registers (237.0, 189.5 and
                                                                             166.0 ps). A check fails on an SDC that reads another
                                                                             file or calls a procedure that is not SDC.
   F2    ``scan_en`` reaches its flops through 22 buffers,         low       Open. Rebuilding the tree would move cells of 1.0, so it  README, integration notes
         1,985 ps at SS, where a balanced tree would allow an                waits for the next implementation of the block.
         at-speed capture.
   F3    Setup at SS holds by 0.2 ps, and the worst endpoint       medium    The compare loads only the outputs of the difference      run R23 (runs/r23_eco_1_1.rst)
         (``scaled_q[320]`` of the FIR) feeds the residual stage             registers, whose paths to the output registers went
         that the change taps.                                               from +83.1 to +64.2 ps, and the alarm cones lie in the
                                                                             configuration unit. ``scaled_q[320]`` fell to -0.8 ps
                                                                             and the ECO's swaps took it to +3.9 ps; setup at SS
                                                                             ends at +0.1 ps in the prepare engine (R23).
   F4    Destroying the changed nets' wires and calling the        high      The changed nets are routed in a session where every      run R23 (runs/r23_eco_1_1.rst)
         incremental router took up the whole block (R18: 514,072            other net is held as a special net with its own shapes,   (nets rerouted, slack before and
         wires in track assignment, 41.8 GB).                                and their wiring is spliced back.                         after), [frozen] check
   F5    The clean rebuild of 1.1 needs about 7 h 44 min, more     medium    The chain is budgeted by stage, and make signoff resumes  runs R24 and R25, their records
         than a session.                                                     from its last complete stage by the stage keys.           in runs/
   F6    One resolved SDC for both kinds of view counts the        medium    Two sets, as in F1: the budget SDC has an ideal start     ``make readback``
         latency and the 5% derate twice with the Liberty views.             and no derates.
   F7    The new cause rises later than the others, so a clear     medium    The specification defines both cases at the ports: a      bench run ``saturate`` (clears at
         could meet its set in an undefined cycle, and a DISABLE             clear word in s+7 meets the set and the alarm stays set,  s+6, s+7 and s+8, DISABLE then
         followed by ALARM_CLEAR could see the alarm rise again              and a clear 9 or more cycles after a DISABLE word is      ALARM_CLEAR, and a clear at
         on a disabled path.                                                 final.                                                    t+9)
   F8    Views of 1.1 written over 1.0's in views/ fail 1.0's      medium    Each release has its views in a folder of its own         rebuilt check of both
         rebuilt check, and both releases wrote one hand-off                 (views/1.0, views/1.1) and its own hand-off folder.       configurations
         folder.
   ====  ========================================================  ========  ========================================================  ==================================

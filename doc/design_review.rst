Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Each finding below was shown with a failing case and
fixed in the plan. The last column names the testbench run (``+test=NAME``)
or flow run that covers it; the run records in ``runs/`` give the results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR each write into the old word and start
       unknown, and ``fakeram7_128x64`` has no model. Band 0 writes
       line-buffer word 0 from an unknown array, so band 1 reads unknown
       data for rows 7 and 8; even from zero, 0xF0 then 0x0F reads back as
       0xFF in band 2.
     - High
     - The project's own model for each of the four macro types, in which
       a write replaces the word, checked against the LEF pins and named in
       the sign-off configuration.
     - ``workload``: a frame of five bands whose carried rows, edge
       errors and gains change every band
   * - R2
     - A freeze right after a macro read loses the read data. The gain bank
       reads column x, the address moves to x+1, backpressure freezes the
       gated registers for three cycles while the macro keeps reading x+1,
       and column x is scaled by column x+1's gains.
     - High
     - Chip enables qualified by the same advance copy as the registers;
       read data captured only after a performed access and held.
     - ``backpressure``: random output backpressure and input gaps at every
       phase of the band, gains that differ per column
   * - R3
     - One kernel load per band mixes two kernels. At a band seam lane 7
       still processes band b while lane 0 starts b+1, and the coarse pass
       for b+1 starts during b's last columns.
     - Medium
     - Double-buffered taps and coefficients selected by a band-parity bit
       carried with each pixel and with the coarse pass.
     - ``kernel_writes``: tap and coefficient writes during streaming, checked
       bit-exact across the seam
   * - R4
     - The coarse grid was tied to the band height. At 6 lanes band 4 used
       coarse row 4 instead of 3; at 10 lanes a band spans 1.25 coarse rows
       but received one.
     - High
     - Coarse row indexed by absolute row / 8, vertical weight from the row
       modulo 8, header carrying the coarse rows a band newly needs.
     - ``workload`` at 8 lanes against the model, whose interpolation is
       written from absolute rows; the model's self-test compares the band
       model with a row-by-row reference at 6, 8 and 10 lanes. Not
       covered: the RTL at 6 or 10 lanes, because the coarse unit supports
       8 lanes only
   * - R5
     - A reset of one domain corrupts the register handshake. After a
       write, ``hresetn`` alone returns the request toggle to 0 and the
       compute side repeats the last write; ``rst_n`` alone leaves ``hclk``
       waiting, then replays the old write.
     - High
     - Each reset synchronized into the other domain, both handshake ends
       cleared by either reset, ERROR while the synchronized ``rst_n`` is
       active.
     - ``resets``: each reset alone in mid-traffic with AHB traffic, and an
       access in the first cycle after each reset ends
   * - R6
     - A synchronous reset does not reach registers behind closed clock
       gates. Backpressure freezes the lanes at column 500, ``rst_n``
       asserts and the advance stays 0, so counters keep their values and
       the next band's tlast falls at the wrong count.
     - High
     - Every clock-gate enable forced on during reset and for the advance
       latency after it.
     - ``resets``: reset during an output stall and during an input gap;
       the four-state reset simulation
   * - R7
     - The first AHB access after ``hresetn`` was lost, because a two-flop
       chain still held the slave in reset while the bus issued a write.
     - High
     - The rise of ``hresetn``, made on an ``hclk`` edge, ends the fabric
       reset directly, within the bound on the pin, while its fall acts
       through a two-flop synchronizer.
     - ``resets``: an access in the first cycle after ``hresetn`` rises,
       write then read back
   * - R8
     - A frame's last row waits for the next frame. A two-band frame then
       idle: row 15 needs an output band that only a new input band would
       start, so the last beats and tlast never leave.
     - High
     - The last-band flag, a closing zero band inserted by the sequencer,
       and lanes that drain between bands.
     - ``frame_end``: a frame followed by idle input, every output beat and
       tlast checked
   * - R9
     - Static IR drop misses 3% with point feeds and clustered gain banks:
       one point per 50 um bump gives 4.9%, abutted gain pairs 3.3%.
     - High
     - Gain banks spread singly, wide M8 and M9 straps, feed modelled as
       16 um pads on a 50 um pitch, drop checked at the floorplan.
     - Floorplan drop check and the sign-off ``ir`` check
   * - R10
     - Lane stripes crowded above an 84 um macro row start at 62% before
       repair and the tree, while the south band stays nearly empty.
     - Medium
     - Gain banks spread with full-height logic between them.
     - Placement density map and global-route overflow of the first placed
       run
   * - R11
     - The loop adder was sized at 13 bits: dose 4095 plus a correction of
       127 wraps to level 0 with error -128.
     - Medium
     - 18-bit adder (14 integer and 4 fraction bits).
     - ``saturation``: the largest reachable dose (2039, from density 255,
       factor 4095 and gain 4095) with large positive and negative carried
       errors, and both clamps of the factor; the loop-slack script at SS.
       The failing case itself cannot be reached at the ports, because the
       dose stays below 2040, so no run reaches the level clamp at 15 or
       the error clamp
   * - R12
     - The M7 reservation lost its phase across abutted copies: a 200 um
       die is 1,041.67 periods of three tracks.
     - Medium
     - Die width a multiple of 0.192 um; copies placed on a 0.192 um grid
       in x.
     - The floorplan check and, after routing, the M7 reservation script on
       the layout and the LEF abstract

Second review
-------------

A second review of the plan worked five more cases through it, R13 to
R17. R16 changed the architecture, so the frame seam that fixes it was
reviewed in turn, by reading the changed specification against the RTL of
the time (R18 to R24). The third kernel set that answered R18 was reviewed
the same way (R25).
The plans of later releases were read against the released block in the
same way: spare cells and metal-only changes (R26 to R30), the 1.1 GHz
grade (R31 to R35), the compact derivative (R36 to R40) and the first
functional ECO, the output signature (R41 to R44).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A one-sided reset repeats or loses a register access, because the
       reset copy and the handshake signals cross through separate
       synchronizers and arrive in either order. With synchronizers of two
       or three cycles, a short ``hresetn`` let the fabric side take a
       stale acknowledge as the answer to its next access, an ``rst_n``
       shorter than an ``hclk`` period was missed by the fabric side, and a
       request raised just before the fabric side saw a compute reset was
       performed after it had been answered ERROR.
     - High
     - Each side passes its own reset to the other from a stretched
       register, and holds its end of the handshake idle until the values
       from before the reset have drained; the request fields are copied
       as the request rises. The outcomes are tabulated in the Resets
       section of the specification.
     - ``make cdc-stress``: synchronizers of random latency, random clock
       phase, short and long resets of either side, eight seeds; it fails
       every seed on the earlier register block (``cdc-stress-fault``).
       ``resets`` at the ports
   * - R14
     - A kernel written over several accesses is split when a band start
       falls between them, and with one set per band parity a write to
       the inactive set gives old and new taps on alternate bands.
     - Medium
     - Writes go to a pending copy, and ``KERNEL_COMMIT`` marks it for the
       next band start. A band without a commit copies the previous band's
       set.
     - ``kernel_writes``: a kernel written one register at a time across a
       band start and committed after it, four bands after a commit, and
       commits timed across a band start
   * - R15
     - Lane 0's row ``8b-1`` would need ``S(b-2)``, which the row store no
       longer holds, if the vertical weight came from the row modulo 8.
     - None
     - Already handled: the weight comes from ``(y+1)`` modulo 8, so lane 0
       uses ``S(b-1)`` alone.
     - ``coarse_rows``: the coarse term alone, with coarse rows that change
       strongly from row to row; the model's self-test compares lane 0
       with ``S(b-1)`` alone where ``S(b-2)``, ``S(b-1)`` and ``S(b)``
       differ
   * - R16
     - Every frame boundary broke the throughput limit: a closing band of
       about 1040 cycles without input, and a first band of 48 header beats
       whose three coarse passes ran in turn before its first column. Three
       frames back to back measured 2616 cycles at each seam.
     - High
     - Frame seams: a frame's last band carries the next frame's coarse
       row 0, and at a seam the next frame's first band carries rows 1 and
       2 and the closing frame's last row in lane 0. One coarse pass
       computes ``S(-1)`` and ``S(0)``. A seam band takes 1056 cycles.
     - ``workload``: frames joined by seams, ``band_cycles`` over every
       pair of consecutive bands; ``seams``
   * - R17
     - Clock gates forced on after reset could load registers from a bus
       instead of their reset values.
     - None
     - Held for the case given: the pending copies are not gated, and in
       the forced cycles every gated register loads the reset value of the
       stage before it. The audit found one other fault: an ``rst_n`` seen
       for a single cycle during a stall reached no gated register, so the
       compute reset now lasts at least two cycles.
     - ``resets``: all-ones writes and a commit directly before an
       ``rst_n`` pulse, every register and the next band against the reset
       values; the four-state reset run
   * - R18
     - Lane 0 of a seam band uses the seam band's kernel, so a kernel
       committed for the new frame also applies to the closing frame's
       last row, and no commit time avoids it.
     - Medium
     - A third kernel set, selected by a 2-bit set index in place of the
       band-parity bit. Lane 0 of a seam band or a closing band carries the
       index of the frame's last band, and a closing band takes no commit.
       A start never loads a set in use, because at most one earlier band
       is in the pipeline (Implementation plan, section Pipeline).
     - ``seams``: a commit just before a seam band, its base factor about
       half the previous kernel's. ``kernel_writes``: a commit waiting when
       a closing band starts. ``frame_end``: a commit while a closing band
       runs
   * - R19
     - The throughput text still counted a closing band and three coarse
       passes, so the goal failed by definition.
     - Medium
     - Throughput section rewritten: 1040 cycles within a frame, 1056 for
       a seam band; a closing band only before idle input.
     - ``workload``
   * - R20
     - The plan did not say where a first band that does not follow a seam
       gets coarse row 0 (after reset, a closing band or a frame error).
     - Medium
     - A load pass writes row 0 into the row store before the dual pass.
       Such a band waits about 300 cycles before its columns.
     - ``frame_end`` and ``seams``: a closed frame whose last header carried
       a non-zero row, then a first band of 48 header beats
   * - R21
     - The second header row and the seam logic do not fit the frozen
       outline: 54.7% against the 53% target.
     - Medium
     - RTL frozen again and the outline derived anew (Implementation plan,
       section RTL freeze).
     - The floorplan check in CI
   * - R22
     - Masking lane 0's errors for lane 1 in a seam band would put a select
       into lane 1's one-cycle loop.
     - Medium
     - Lane 0 keeps a copy of its error, held at 0 while it closes a frame,
       and lane 1 reads that copy.
     - The loop-slack script, which counts the copy with lane 0
   * - R23
     - A seam that waits for its band is invisible in ``STATUS``, and its
       reset behaviour was unstated.
     - Low
     - ``STATUS`` bit 0 reads 1 while a seam waits; ``rst_n`` drops it.
     - ``seams``
   * - R24
     - The specification could be read two ways for a band without
       ``s_axis_tuser[1]`` after a seam request, for the carried row 0
       after a closing band, and for a beat that both starts and ends a
       band.
     - Low
     - Each case stated in the Input stream and Frames and malformed
       streams sections.
     - ``malformed``
   * - R25
     - The band start that takes a commit was defined as the acceptance of
       the band's first beat, but after a band shortened by an early
       ``s_axis_tlast`` the start waits until the band two before it has
       left the pipeline, without limit under output backpressure. A
       commit in that wait goes to the waiting band, where the
       specification sent it to the next one.
     - Medium
     - The specification defines a band start as the moment ``BAND_COUNT``
       counts it and states when that lags the first beat. No RTL change.
     - ``delayed_start``: a band ended at column 1, the output held from
       the moment the next band's first beat is taken, and a commit in
       the wait that this band must use
   * - R26
     - A review of the plan for spare cells and metal-only changes found
       that the drill's frozen check kept the cells and the clock tree but
       named no layer, so a fix that rerouted the supply mesh or a wire on
       the reserved M7 tracks would have passed it.
     - High
     - The plan names the layers that a fix leaves as built (V6 to M9),
       the stage refuses a fix that would change them, and the drill's
       configuration holds them under ``[frozen]``.
     - Run r21 (the drill's sign-off, frozen check), the stage's layer
       comparison and ``make metal-eco-layout-fault``
   * - R27
     - Spare flip-flops added after the chains were stitched would stand
       outside every chain, which the scan checks fail, and a used spare
       would leave the block with an unscanned register.
     - High
     - Spare flip-flops are created after the first global placement and
       before stitching, on the clock ports' nets, so the chains, their
       order on the tree, the balance and the shift test include them.
     - ``make check-chains``, ``make scan-shift`` (all nine chains) and
       ``make check-floorplan`` on run r20's layout; ``make scan-shift`` on
       the drill's fixed block
   * - R28
     - A fix that adds a register hop between flip-flops under different
       clock gates has only the clock-to-output as data delay, about 8 ps
       short of what the block's 6 ps of hold at FF needs.
     - Medium
     - The metal-only stage times every changed end at SS and FF on
       extracted parasitics and pads an end under the 10 ps hold margin
       with free spare hold buffers.
     - Run r21 (the stage's changed-end timing and sign-off's hold at FF
       in both modes)
   * - R29
     - A fault run that removes a single spare cell cannot fail the
       distance check, because a neighbouring spare of the same kind
       stands a few microns away.
     - Medium
     - The fault case removes every spare gate of one region, and in a
       second copy every spare flip-flop of another, and the check must
       name the region and a distance over its limit.
     - ``make check-spares-fault``
   * - R30
     - With the buggy block's own synthesis as the reference netlist, the
       equivalence check would compare the fix with the bug, and the bench
       on the RTL would pass on both.
     - High
     - The drill's target synthesizes the released RTL of the same commit
       as the fixed block's reference. The buggy synthesis serves only the
       gate-level run that shows the bench failing.
     - Run r21 (equiv and rtl against the released RTL; gatesim failing on
       the buggy netlist)
   * - R31
     - The plan for the 1.1 GHz grade took the chip grid's share of the
       drop from release 1.2, but the grade draws more current, so the
       block's own drop grows and the share left to the chip grid shrinks.
     - Medium
     - The plan estimates the grade's drop and the share that remains,
       weighs a strengthening of the grid below M8, and the integration
       notes give each grade's drop and share from its sign-off run.
     - The grade's sign-off (ir) and the Power and Speed grades sections
       of the integration notes
   * - R32
     - The pin placer follows the netlist, so the grade's own synthesis, or
       any RTL change, would move pins, and the grade would no longer drop
       into the chip floorplan.
     - High
     - A pin file generated once from release 1.2's routed DEF is read by
       both grades' floorplans in place of the placer; the LEF check
       compares each block's pins with it, a second check compares the
       grade's abstract with the 1.0 GHz block's, and the grade's sign-off
       freezes ports, pins, pin order and outline against the 1.0 GHz
       layout.
     - ``make check-lef`` and ``check-lef-fault`` (a pin moved),
       ``make check-grade-lef`` and ``check-grade-lef-fault``, ``make
       pin-file-fault``, and the grade's sign-off (frozen)
   * - R33
     - A baseline that reads only failing ends at 909 ps misses the loops:
       release 1.2's loops keep 2.6 to 29.5 ps there, so none fails and
       every lane misses the 45 ps target.
     - Medium
     - The baseline sorts every end by class against the grade's targets
       and takes each lane's loop from the project's loop script.
     - Run r23 (``scripts/timing_classes.tcl`` and the loop script on
       release 1.2 at 909 ps)
   * - R34
     - The bench's register reads after ``rst_n`` are about 8 ns apart, so
       it cannot tell whether a window bound is off by one ``clk`` cycle.
     - Medium
     - An own test sweeps the rise of ``rst_n`` against both clocks in
       steps under 0.1 ns on the stress test's model of path delay and
       late resolution, for each grade, against the bounds read from the
       interface document, and must fail with either bound moved one
       ``clk`` cycle inward.
     - ``make reset-window`` and ``reset-window-fault``
   * - R35
     - The design file and the modes sat in the shared sign-off settings,
       which a grade's configuration can neither leave out nor override, so
       the grade could not give the bench, the power window and the
       timing its own period.
     - High
     - Each configuration names its own design file and modes; the rest
       stays shared.
     - The 1.0 GHz block's sign-off with its verdict and record unchanged,
       and the grade's sign-off with its own period
   * - R36
     - The derivative's drop would be judged on the 1.0 GHz block's bump
       feed. That file was generated from the 1.0 GHz floorplan, so 54 of
       324 VDD and 99 of 351 VSS points lie off the smaller die and the
       rest stand at the old pads' phase, and without a file of its own
       sign-off would feed the grid over every M9 strap and show little
       drop.
     - High
     - The derivative has its own sources file, generated by the flow's
       bump feed model from its floorplan, read only by its sign-off
       configuration, and ``make signoff-compact`` stops when it differs
       from the build.
     - The derivative's sign-off (ir) and ``make signoff-compact``
   * - R37
     - Spares placed by the 1.0 GHz block's tiles would give 84 gate and
       26 flip-flop groups (1.76% of the placed cells) on the smaller core,
       and its regions would not fit: one lies off the die and the loop
       region misses the west of the loop channel.
     - High
     - The derivative places its groups in columns down the SRAM channels
       and staggered rows across the strip above them, with regions in its
       own coordinates and the grade's rule for a sink over an SRAM, about
       1.2% of the placed cells within the 20 um and 40 um reach.
     - ``make check-spares`` and ``check-spares-fault`` on the
       derivative's layout
   * - R38
     - A drop estimated by scaling the 1.0 GHz block's would miss that the
       bump model centres its pads on the die, so the pads move about 6 um
       south relative to the SRAMs and each rail keeps 12 pads and 288
       points.
     - Medium
     - The plan takes the expected drop from the floorplan's drop check at
       the chosen outline, and the integration notes take the chip grid's
       share from the derivative's sign-off figure.
     - ``make floorplan-ir`` on the derivative and its sign-off (ir)
   * - R39
     - A ``--record`` run on the released levels would rewrite their rows
       with this build's figures, so the following ``--release`` would
       compare them with themselves and pass whatever a shared change did
       to their power or drop.
     - Medium
     - ``--record`` runs on the derivative alone, and ``--release`` on the
       released levels compares them with release 1.3's rows, which the
       release commit leaves unchanged.
     - The release runs of release 1.4 and the diff of
       ``runs/signoff.csv``
   * - R40
     - Closing a loop of the narrower loop channel in RTL would change both
       released layouts and the views the chip uses, against the same
       netlist and routed DEFs byte for byte.
     - Medium
     - The derivative is closed in layout alone, and a miss that only RTL
       could fix is listed after three attempts for a later job that
       releases every level again.
     - The derivative's sign-off (loops by the project's script) and the
       released levels' DEFs compared byte for byte
   * - R41
     - A signature clock gate enabled by an accepted beat or a clear alone
       stays shut during a compute reset while the output is stalled, since
       no beat fires and no clear can be performed, so S keeps its old value
       V and the first beat B after the reset gives (V << 1) ^ poly ^ B
       where the model expects B.
     - High
     - The gate's enable also takes the compute reset, as every clock gate
       of the block does, and the reset forces S to 0.
     - The signature run of the ECO level's bench (``rst_n`` during an
       output stall and during an input gap), on the RTL and in sign-off's
       gate-level runs on both netlists
   * - R42
     - Nine chains within 5% of each other cannot be met: chains 0 to 7
       hold about 1,521 ``clk`` flip-flops and chain 8 the 122 ``hclk``
       ones, and the 32 new ``clk`` flip-flops may not go into chain 8.
     - Medium
     - Chains 0 to 7 within 5% of each other after the change, chain 8
       with the ``hclk`` registers alone, all nine passing the shift test.
     - ``make check-floorplan`` (scan balance) and ``make scan-shift`` on
       the ECO's layout
   * - R43
     - A signature test outside the design file's bench needs its own top,
       which sign-off takes only as an extra bench that counts for
       coverage and mutants but not at a release, and bench and gatesim
       never run it on the netlists.
     - Medium
     - The test is a twelfth run of a patched copy of the bench, named in
       the ECO level's design file, with the eleven locked runs unchanged.
     - The ECO level's sign-off (bench, gatesim) and its release run
   * - R44
     - A CI that runs only the signature test would pass a patch that
       widened the decode to 0x0148, which the locked bench probes as
       unmapped, and adding the level's mutants in series would take CI
       far past its 20 minutes.
     - Medium
     - CI runs the ECO level's lock, design, bench, coverage and mutants
       checks and its early run on its synthesis beside the 1.0 GHz
       block's steps, with the measured time recorded.
     - CI (``make ci``, steps ``ci-eco1-*``) and its recorded time
   * - R45
     - A fall of ``hresetn`` between ``hclk`` edges, landing within the skew
       of its fan-out, lets the request registers, ``request_h_q`` and the
       state registers take different views of it at one edge, so the
       compute side can perform a mix of two accesses (one access's address
       with another's data).
     - High
     - The fall acts only through a two-flop synchronizer, the request
       logic reads the synchronized copy alone, and the rise, made on an
       ``hclk`` edge, ends the fabric reset at once. ``hresetn`` is bounded
       like ``rst_n`` in both grades.
     - The crossing stress test with ``hresetn`` falling at random times
       and its arrival at each group of registers modelled apart, which
       fails on the register block from before the change; sign-off's
       crossing check, in which no path from the pin reaches the request
       registers

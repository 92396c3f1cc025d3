Bromo-PEC implementation plan
=============================

Bromo-PEC modulates the exposure dose of one column group of a multi-beam
mask writer. Density enters from the rasterizer on the west edge, is
corrected for short-range proximity, backscatter and heating, scaled by
each beamlet's gain, dithered to 4-bit dose levels by Floyd-Steinberg error
diffusion, and leaves on the east edge toward the blanker serializer. The
data chip carries 16 copies. The block is implemented flat on ASAP7 as one
level, ``bromo_pec``, and signed off at 1.0 GHz with the error-diffusion
loop in one cycle.

What the block does at its ports is specified in *Bromo-PEC interface*.
This document covers how it is built: units, pipeline, memories, clocks,
floorplan, power and the budgets behind them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Derivation
   * - ``LANES``
     - 8
     - Rows per band and per input beat, fixed (see below)
   * - Band width
     - 1024 columns
     - Four gain banks of 256 columns
   * - Coarse grid
     - 8 x 8 pixels, 128 columns
     - Coarse row = row / 8, independent of ``LANES``
   * - Input beat
     - 64 bits
     - 8 bits a lane
   * - Output beat
     - 32 bits
     - 4 bits a lane
   * - Gain word
     - 96 of 128 bits
     - 8 lanes of Q1.11
   * - Band time
     - 1040 cycles, 1056 for a seam band
     - 1024 columns and 16 or 32 header beats, against a limit of 1071

The lane count was planned at 8 from an estimate of about 5,000 cells a
lane and 10,000 shared, and it stays at 8. The streams carry one column of
eight rows a beat, and the first synthesis at 8 lanes (51,814 cells at
commit 261f96a, run r01) came nearest the planned 50,000. Seven lanes came
nearer only at placement, and only by an estimate (about 47,700 against
53,249 placed cells) that lies within its own error.

``LANES`` is not a free parameter, because the coarse unit works at 8
lanes only. It takes one coarse row and forms one result a band, and lane
``r`` blends the two coarse results above and below it with weight
``r``/8. Both hold only while a band spans exactly one coarse row of eight.
A 6- or 10-lane derivative would have to change the following:

- The coarse pass schedule. A band of 6 rows crosses a coarse row boundary
  in three bands of four, and a band of 10 rows in every band and sometimes
  twice, so the sequencer must run zero, one or two passes a band and the
  header must carry as many coarse rows.
- The vertical weights. The weight of a pixel is ``(y+1) mod 8`` of its
  absolute row, which equals the lane number only at 8 lanes. Lanes of one
  band can then lie in different coarse rows, so each lane must select its
  own pair of results instead of copying the window of the lane above.
- The header beats. A coarse row of 128 bytes is 16 beats of 64 bits. At
  ``8*LANES`` bits a beat it is not a whole number of beats at 6 or 10
  lanes, so the header format must be redefined.
- The gain word, ``12*LANES`` of the 128 bits of a gain bank word (120 at
  10 lanes), and the stream widths, which already follow ``LANES``.

The reference model has been compared with a row-by-row reference at 6, 8
and 10 lanes. The RTL has been run at 8 lanes only.

Measured size
~~~~~~~~~~~~~

The block has grown past the planned 50,000 cells for function that the
specification needs and for what layout adds. The synthesized counts below
are from the sign-off runs named, and the placed count is split by the step
that added each cell (``make cell-count``, for run r08 on a rebuild of
its commit that gave the same 61,277 cells).

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Commit, run
     - Cause
   * - First synthesis
     - 51,814
     - 261f96a, r01
     - Eight lanes, the first RTL freeze
   * - Frame seam
     - 53,572
     - d768378, r06
     - A second header row of 1,024 flip-flops, the three-result FIFO and
       lane 0's error copy (review finding R16)
   * - Third kernel set
     - 54,339
     - b6a59f8, r08
     - A set index for each pixel and the select among three tap sets
       (review finding R18)
   * - Placed and routed
     - 61,277
     - b6a59f8, r08
     - 54,272 synthesized cells after repair, 4,512 hold buffers, 1,798
       setup, slew and port buffers, 689 clock tree buffers and 6 scan
       output inverters. Taps, fillers and the macros are left out.
   * - Hold margin of 10 ps
     - 63,020
     - e2a4cff, r13
     - 54,268 synthesized cells after repair, 6,333 hold buffers (33 of
       them from the post-route repair), 1,804 setup, slew and port
       buffers, 609 clock tree buffers and 6 scan output inverters
   * - Chains ordered on the clock tree, hold repair at global route of
       missed ends only, setup repaired to 40 ps
     - 57,567
     - 9afabc7, r18
     - 53,777 synthesized cells after repair, 1,051 hold buffers (19 of
       them from the post-route repair), 2,124 setup, slew and port
       buffers, 609 clock tree buffers and 6 scan output inverters
   * - Spare cells
     - 58,879
     - ddbb88d, r20
     - 54,266 synthesized cells after repair, 1,067 spare cells, 1,070
       hold buffers, 1,830 setup, slew and port buffers, 640 clock tree
       buffers and 6 scan output inverters
   * - Fabric reset synchronized
     - 59,506
     - 41229ef, r38
     - 54,843 synthesized cells with the three ``hclk`` flip-flops of the
       synchronizer and its release flag, 1,067 spare cells, 1,356 hold
       buffers, 1,717 setup, slew and port buffers and 576 clock tree
       buffers
   * - Pin check on the request, hidden in the handshake
     - 58,979
     - 7345df8, r41
     - 54,600 synthesized cells with the four new ``hclk`` flip-flops of
       the take and the response copy, 1,067 spare cells, 935 hold
       buffers, 1,738 setup, slew and port buffers, 632 clock tree buffers
       and 7 scan cells

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Function
     - Memory
   * - ``u_stream_in``
     - Input skid buffer, band sequencer, header routing, lane skew
     -
   * - ``u_fine``
     - Symmetric 3x3 convolver, pre-add then multiply, one per lane
     - ``u_line_buffer`` (``fakeram_256x64``)
   * - ``u_coarse``
     - Time-shared symmetric 5x5 coarse pass and per-lane interpolator
     - ``u_coarse_rows`` (``fakeram7_128x64``)
   * - ``u_scale``
     - Modulation factor, gain read and dose multiply, one per lane
     - ``u_gain_map_0`` to ``u_gain_map_3`` (``fakeram_256x128``)
   * - ``u_requant``
     - Floyd-Steinberg requantizer, one per lane
     - ``u_edge_errors`` (``fakeram7_256x32``)
   * - ``u_stream_out``
     - Lane deskew, output buffer, packer, global advance
     -
   * - ``u_regs``
     - AHB-Lite slave, register crossing, taps, coefficients, interrupt
     -

Pipeline
--------

Lane ``r`` handles row ``r`` of the output band and takes column ``x``
two slots after lane ``r-1``. The skew is applied once on 8-bit density at
the input and removed once on 4-bit levels at the output. With this skew
the upper-right error that lane ``r`` needs in a slot is exactly the value
that lane ``r-1`` wrote into its loop register in the slot before, so the
right-neighbour carry and the row-above carry both close in one cycle.
Adjacent lanes exchange only their neighbours' density (fine convolver)
and errors (requantizer).

The whole pipeline moves by one global advance. It is computed from the
input skid buffer, the coarse credit and the output buffer's fill,
registered, and fanned out through one more register level to the enables
of the clock gates. A slot within a band always carries the next column,
so a mid-band input gap or output backpressure freezes every lane. Between
bands the lanes keep advancing with empty slots, which drains the skew
while the header beats go to the coarse unit. The output buffer holds the
beats in flight during the advance latency.

Kernel taps and coefficients are held in three sets, because at a band
seam the skewed lanes and the stages hold two bands at once, and lane 0 of
a seam band still works on the closing frame. A 2-bit set index travels
with every pixel and with the coarse pass, and each stage selects the set
that its index names. The selects sit on the tap inputs of the multipliers,
which are stable within a band, and none is in the requantizer's loop.

Bands other than closing bands take the indices 0, 1, 2, 0 and so on as
they start. ``BAND_COUNT`` counts closing bands too and wraps at 2^16, so
the index has a counter of its own. Such a start loads its band's set with
the pending copy if a commit waits, and otherwise with a copy of the
previous band's set, which is always the set below it. A closing band loads
no set and leaves a waiting commit to the next band that starts. All its
lanes carry the previous band's index, although only lane 0 holds a row of
the frame. In a seam band lane 0 carries the previous band's index and
lanes 1 to 7 the seam band's own. The sequencer tags lane 0 separately,
alongside the seam bit. A frame's last row is therefore computed with the
kernel of the frame's last band. Its coarse value ``S(N-1)`` is computed by
the last band's pass with that band's coarse taps.

A band start is issued only while at most one earlier band is still in the
pipeline. If the starting band takes index k, that band uses set k-1
(modulo 3) and, if it is a seam band, set k-2 in lane 0. If it is a closing
band, it uses set k-1 in every lane. The set k that the start loads is thus
used by no pixel in flight, and the coarse pass that uses it belongs to the
starting band. With two sets, the start of the band after a seam band
would overwrite the set that lane 0 of the seam band still uses.

A frame seam puts two frames into one band. The sequencer tags the seam
band's slots with a seam bit, and the lane tags turn it into a closing tag
for lane 0 and a first tag for lanes 1 to 7, so every unit acts on the tags
of its own lane. Lane 0 keeps the carried rows and the edge errors and
takes its row below as zero. Lane 1 takes the carried row above as zero,
and takes lane 0's errors from a copy in lane 0 that is held at zero while
lane 0 closes a frame, which keeps the select out of lane 1's loop.
``FRAME_DONE`` follows lane 0's closing tag, delayed with its level in the
deskew.

Coarse pass
-----------

The coarse pass runs on the ungated clock. For each coarse column it reads
the row-store word, takes its newest row from the header buffer, computes
the 5x5 sum from six pre-added tap groups, and writes the word back with the
rows shifted and the new result. A read and a write per column give two
cycles a column, 256 cycles a pass, well inside a band. The group, product
and sum stages advance in both cycles of a column, so a pass can form two
results a column on one datapath. In a dual pass the first cycle sums the
window moved down by one row, which gives the result one coarse row up.

.. list-table::
   :header-rows: 1

   * - Row-store bits
     - Contents before the pass for coarse row ``c``
   * - 31:0
     - Coarse rows ``c-2`` to ``c+1``, the oldest in bits 7:0
   * - 54:32
     - Previous result ``S(c-1)``
   * - 63:55
     - Unused, written as 0

Each band runs one pass, except a first band that does not follow a seam,
which runs two.

.. list-table::
   :header-rows: 1

   * - Pass
     - Runs in
     - Sums
     - Entries pushed
     - Word written
   * - Single
     - A band neither first nor last, and a closing band
     - ``S(c)`` from stored rows ``c-2`` to ``c+1`` and the header row
     - ``(S(c-1), S(c-1), S(c))``
     - Rows ``c-1`` to ``c+2`` and ``S(c)``
   * - Last
     - The last band of a frame of two or more bands
     - ``S(N-1)``, with the header row (the next frame's row 0) taken as 0
     - ``(S(N-2), S(N-2), S(N-1))``
     - Rows 0, 0, 0 and the next frame's row 0, and ``S(N-1)``
   * - Load
     - A first band that is not a seam band, on header row 0
     - Nothing that is used
     - None
     - Rows 0, 0, 0 and row 0
   * - Dual
     - Every first band, on its last two header rows
     - ``S(-1)`` and ``S(0)`` from stored rows -2 to 0 and header rows 1
       and 2
     - ``(A, S(-1), S(0))``, ``A`` the stored result
     - Rows -1 to 2 and ``S(0)``

The last pass leaves exactly the word that a seam band's dual pass needs,
with the closing frame's ``S(N-1)`` as the stored result. A one-band frame
runs the dual pass with the next frame's row 0 as its second header row,
which is taken as 0 in ``S(0)`` and stored as in a last pass. A closing
band runs a single pass over that word, and only the stored ``S(N-1)`` of
its entries is used.

The header buffer holds two rows of 16 beats. A pass takes its own row
from slot 0. In a first band the row before the dual pass's row waits in
slot 1, so a seam band's 32 header beats are taken at full rate and the dual
pass starts with the first beat of row 2. A header beat is refused while a
pass is active and its row is complete, so in a first band that is not at a
seam row 1 waits for the end of the load pass, about 265 cycles.

The pass pushes entries ``(A, B, C)`` into a FIFO of four. Lane 0's
interpolator pops an entry every eight columns and uses ``A`` alone, since
its vertical weight is 0. Each lower lane copies the ``(B, C)`` window of
the lane above two slots later and blends ``S(b-1)`` and ``S(b)``. ``A`` is
the stored result and equals ``B``, except in a seam band, where it is the
closing frame's ``S(N-1)``. The sequencer issues column ``x`` to lane 0 only
when the current pass has pushed the entries that column needs. With the
input always valid and the output always ready a band then takes at most
1056 cycles, the 32 header beats of a seam band and 1024 columns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Accesses per band
   * - ``u_line_buffer``
     - Last two input rows of the previous band, 4 columns a word
     - 256 reads and 256 writes
   * - ``u_coarse_rows``
     - Four coarse rows and the previous coarse result a coarse column
     - 128 reads and 128 writes
   * - ``u_gain_map_0..3``
     - Gains of 256 columns, 8 lanes a word
     - 256 reads from one bank at a time
   * - ``u_edge_errors``
     - Errors of the previous band's last row, 4 columns a word
     - 256 reads and 256 writes

Each macro sits behind a wrapper that registers its read data next to its
pins. The macros run on the ungated clock, so each chip enable is qualified
by the same advance copy as the registers around it, and read data is
captured only in the cycle after a performed access and then held. A write
is never performed while the compute reset is active, so the gain map keeps
its contents over ``rst_n``. The kit's behavioural models OR a write into
the old word and one macro type has none, so simulation uses the project's
own models, in which a write replaces the word.

The fakeram timing views are typical only. Every figure that rests on
them is an estimate, and sign-off applies a 10% derate to them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup and hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 and 8 ps
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 and 8 ps

The clocks are asynchronous. The register access path crosses from
``hclk`` to ``clk`` through a request and acknowledge handshake, the
interrupt events cross back as toggles, and each side passes its reset to
the other. Every crossing goes through a two-flop synchronizer wrapper, or
is data held stable by the handshake, and is bounded by a maximum delay of
1.0 ns that ignores clock latency, with hold checks removed.

Resets act synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. ``rst_n`` is synchronized by two plain flip-flops, and
the synchronized reset (``rst_sync``) is stretched to at least two cycles.
``hresetn`` may fall at any time, so its fall reaches the fabric side only
through a two-flop synchronizer (``hresetn_h``). The AHB system releases it
on an ``hclk`` edge and may issue an access in the next cycle, which a
synchronizer would hold in reset, so the pin itself ends the reset. The
fabric side is in reset while ``hresetn_h`` is low, except that once the
reset has acted (``release_armed_q``), the pin's rise ends it at once.
``raise_request`` and ``request_h_q`` read ``hresetn_h`` alone, and
``hreadyout``, ``hresp`` and ``irq`` show their reset values while the pin
is low. The pin is bounded like ``rst_n``, so its rise reaches every fabric
register by 0.9 ns plus one ``clk`` period after the releasing edge, before
the next one. While a reset acts, and for the advance latency after it, every
clock-gate enable is forced on so that every gated register sees its
reset. The advance copies that force the gates are registered, so a gated
register sees the reset only from its second cycle, which is why
``rst_sync`` lasts two cycles. Every user of the compute reset, the copy
passed to ``hclk`` included, takes it from ``rst_sync``, so a pulse on
``rst_n`` resets all of the compute side or none of it.

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 by
case analysis and both clocks run at 10 ns. Chains 0 to 7 hold the ``clk``
registers, balanced within 5%, and chain 8 the ``hclk`` registers, so no
chain crosses a clock. Every clock gate is a kit ICG behind a wrapper whose
test enable is the scan enable.

Register handshake
~~~~~~~~~~~~~~~~~~

The handshake has four phases. The fabric end takes an access from the bus
into the request registers (address, direction and write data) while the
synchronized acknowledge is low, or while it is still high from an access
that was answered with no reset since, and raises ``request_h_q`` no sooner
than the next edge and only while the synchronized acknowledge is low. The
clk end performs the access once on a high request, raises ``ack_c_q`` with
the read data and the error flag, and waits for the request to drop before
it lowers the acknowledge. It reads the request registers only at the edge
at which it performs, on a request that rose after they loaded, so they are
stable from the rising request until the acknowledge returns; the response
is stable from the rising acknowledge until the next request. Both cross
without synchronizers. The fabric end copies the response into ``hrdata_q``
and ``err_h_q`` in every cycle of its wait, and an OKAY ends the transfer
in the cycle in which the synchronized acknowledge is first high, with
``hreadyout`` raised through a gate: the response and the acknowledge
arrive within B of one ``clk`` edge, and the synchronized acknowledge rises
at least an ``hclk`` period after the acknowledge reached its first stage,
so the copy taken at that edge is the held response. An ERROR takes its two
cycles from the edge after. A new address phase may follow a reset at once,
which is why the request registers are separate from the address phase
registers, and after a reset of either side the fabric end takes no access
before it sees the acknowledge low, since the clk end may still act on a
request from before it.

Each side holds its end idle around the other's reset, from a copy that it
takes from the other side's own stretched reset register:

.. list-table::
   :header-rows: 1

   * - Reset
     - Stretched register
     - Effect on the other end
   * - ``rst_n``
     - ``compute_hold_q``, high from a cycle after ``rst_sync`` rises
       until 11 ``clk`` cycles after it falls
     - The fabric end refuses compute-side accesses with ERROR and drops a
       waiting request
   * - ``hresetn``
     - ``fabric_hold_q``, high while the fabric side is in reset and 3
       ``hclk`` cycles after it
     - The clk end finishes a gain access that has begun, then performs
       nothing

While its handshake reset is active, the clk end performs nothing and holds
the acknowledge high, with the error flag set if the request had not been
answered, and it holds its request synchronizer at 1. The fabric end holds
its acknowledge synchronizer at 1 and its event synchronizers at 0 while
the fabric side is in reset or its hold is active. Both synchronizers thus start on the busy
value, and an end leaves reset by waiting for the other to go idle, never
by acting on a value from before the reset.

The holds follow from the crossing bound, at clock periods of 1.0 and
2.0 ns. The path is at most 1 ns, and a
synchronizer output follows its input at the second or third receiving
edge after it arrives, since the first stage may resolve a change one cycle
late. A change launched at time t is therefore seen by the receiving logic
by t + 1 ns + 3 periods and acted on by t + 1 ns + 4 periods.

For ``hresetn``, ``fabric_hold_q`` rises at the first edge E at which the
fabric side is in reset. The clk end sees it by E + 4 ns, raises the acknowledge and
clears the event toggles by E + 5 ns, and these arrive at the ``hclk``
synchronizers by E + 6 ns. Those synchronizers are held at E and the three
edges after it and first sample at E + 8 ns, 2 ns later, so the fabric never
sees an acknowledge or an event from before the reset.

For ``rst_n``, the acknowledge and ``compute_hold_q`` rise at the end of the
first ``rst_sync`` cycle, C. The fabric sees one of them by C + 7 ns. It may
raise a request at that edge on the old acknowledge and drops it at the
next, by C + 9 ns, and the drop reaches the request synchronizer by
C + 10 ns. That synchronizer is held through ``rst_sync`` (two cycles at
least) and the 11 cycles after it, and first samples at C + 13 ns or later.
In the 1.1 GHz grade the drop arrives by C + 9.8 ns and the synchronizer
first samples at C + 11.8 ns or later. After the reset it therefore sees
no request from before it, not even a rising one whose capture could
resolve late into a 0 and then a 1.

The windows stated in the specification follow the same way, with T the
``clk`` period, H the ``hclk`` period and B the crossing bound, which is one
``clk`` period in each grade. The rise of ``rst_n`` reaches its
synchronizer up to B after the pin. ``rst_sync`` falls on the third or
fourth ``clk`` edge after that (two or three synchronizer cycles and the
stretch), and ``compute_hold_q`` 11 cycles later, one for its register and
ten for the hold count, so 13 T to B + 15 T after the rise. The fabric's
copy falls on the second or third ``hclk`` edge after that fall arrives, H
to B + 3 H later. The fabric end samples the copy's old value on the edge
on which it falls, so it refuses an access whose address phase ends on that
edge and performs one that ends on the next. The copy thus falls between
13 T + H and 2 B + 15 T + 3 H after ``rst_n`` rises. Every access that
starts under 13 T + 2 H is refused and every access that starts from
2 B + 15 T + 3 H is performed, which is 17.0 and 23.0 ns in the 1.0 GHz
block and 15.82 and 21.45 ns in the 1.1 GHz grade.

An access that starts after ``rst_n`` falls raises its request on the next
``hclk`` edge, more than H after the fall, and the clk end could act on it
on the third ``clk`` edge after it arrives at the earliest, more than
H + 2 T after the fall. ``rst_sync`` holds the clk end from the third
``clk`` edge after the fall reaches it at the latest, by B + 3 T. B + T is
2.0 ns in the 1.0 GHz block and 1.82 ns in the 1.1 GHz grade, against an H
of 2.0 ns, so the reset comes at an earlier edge and such an access is
never performed. A pulse that the path shortens by up to B still spans a
whole ``clk`` period with setup and hold when it lasts three periods, so it
always acts.

After ``hresetn``, ``fabric_hold_q`` falls 6 ns after the releasing edge
and the clk end's copy by 10 ns. The request synchronizer shows the idle
request within three cycles and the clk end lowers its acknowledge by 14
ns, which the fabric sees by 20 ns. A register access is then taken at 22
ns and its request rises at 24 ns, the next edge. It completes 14 ns later
(B and four ``clk`` cycles until the clk end acknowledges, B and three
``hclk`` cycles until the fabric sees it, and the edge that ends the data
phase) at 38 ns, 19 ``hclk`` cycles after the release, one under the bound
that the interface states. An access whose address phase ends at 20 ns or
later is taken on the edge after it, its request rises an edge later and it
completes 18 ns after its address phase, with 8 wait states.
Interrupt events are dropped while the copy of ``hresetn`` is active in
``clk``, that is until at most 10 ns after the release.

The fall of ``hresetn`` reaches the synchronizer up to B after the pin, and
the fabric side enters reset on the third or fourth ``hclk`` edge after
that: two synchronizer stages, one more when the first resolves late, and
the edge that acts on ``hresetn_h``. Every fabric register sees that edge
alike, and no request rises on an edge at which ``hresetn_h`` is low, so no
edge leaves some of them in the old state and others in reset. The reset
acts on that edge even if the pin has risen since, so a pulse that the first
stage samples low acts in full. For an access in the first cycle after the
rise to be taken, the reset must act before the rise, by B + 4 H or 9 ns
after the fall, so the pin must stay low for five ``hclk`` periods. From the
edge after the reset acts until ``hresetn_h`` shows the release, the pin
itself decides. The rise is bounded, so the first stage samples it on the
first edge after the releasing edge and ``hresetn_h`` shows it on the
second. A fall in that time would reach the fabric registers unsynchronized,
which is why the pin must stay high for three ``hclk`` cycles, one cycle
more than the synchronizer needs.

The fabric side stays live for up to four edges after the fall, and may
take a transfer or write data that the bus carries then. The request
registers load at the edge at which the access is taken, without the pin,
and ``request_h_q`` rises at the next edge, or later while the previous
acknowledge is high, only if the pin itself was high at that next edge. The
pin reaches that register within B, 1 ns, less than the 2 ns ``hclk``
period, so a pin that was low at the loading edge is low at the next one
for any pulse of the minimum, and nothing that the bus carried at an edge
at which the pin was already low is performed, whatever the master drives
from the fall. The edge between taking and requesting is hidden in the two
rules above: an access that follows another is taken while the previous
acknowledge is still high, and an OKAY ends in the cycle in which the
acknowledge is seen. The wait states are 13 for a register access that
follows another and 8 after an idle handshake in the 1.0 GHz block (11 and 7 in
the 1.1 GHz grade), and the locked bench passes in both grades. A request
that the pin keeps from rising leaves the state in its wait with no
request, and the wait ends with ERROR at the edge after, which matters only
for a pulse below the minimum that the synchronizer misses. For such a
pulse the pin may be high again at the second edge, so an access may then
be performed with what the bus carried during the pulse; the crossing
stress test shows this with ``make cdc-stress-short-data`` and ``make
cdc-stress-lagging-master``.

Timing budgets
--------------

The loop has 1000 ps less 30 ps of setup uncertainty, about 25 ps of clock
OCV, about 90 ps of scan flip-flop clock-to-output and 30 ps of setup,
which leaves about 825 ps of logic at SS. The carried-error sum is three
carry-save levels (about 270 ps), the 18-bit adder of 14 integer and 4
fraction bits (about 270 ps), and saturation and rounding (about 120 ps),
about 700 ps in LVT with the 5% derate, leaving about 125 ps before wires.
The loop gets SLVT first. SLVT is used only by timing repair and is kept
under 25% of cells against the cap of 35%.

Multiplies are pipelined to the same per-stage budget, since only the
requantizer has a loop. Inputs are registered at the port and outputs
leave from registers, so the 400 ps density budget leaves about 500 ps for
the input register's path and the 500 ps dose budget leaves about 400 ps.
The AHB read data is registered in ``hclk``.

Hold is repaired at SS and FF to a margin of 10 ps. Flat timing of the
chip has read a block's internal hold 4 to 6 ps below the same block timed
alone, so the block must keep at least 6 ps in its own sign-off. The
flow's timing of the routed block and sign-off's also differ on the same
layout, by up to 3.5 ps at FF in run r12 (6.1 ps against 2.6 ps on the
path from ``scan_in[0]``). Port delays count from the register whose clock
arrival is nearest the mean, and a session with both corners loaded picks
one register for both, where sign-off picks one for each corner. 4 ps are
added for that. Every repair stage aims at the margin, and the post-route
repair on extracted parasitics restores what routing took.

.. list-table::
   :header-rows: 1

   * - Hold budget
     - ps
   * - Loss in the chip's flat timing
     - 6
   * - Flow's timing against sign-off's
     - 4
   * - Repair margin (``hold_margin``)
     - 10
   * - Least hold in sign-off, SS and FF
     - 6

The margin is what makes most hold buffers. In release 1.0 (run r13) the
block carried 6,333 of them, and the table of their ends (run r17) shows
two causes. Scan chains were stitched by location before the clock tree
existed, so 3,614 buffered scan inputs were launched from a flip-flop
under another clock gate, while no scan hop within one leaf buffer had a
buffer. At FF the mean buffered end had 6.5 ps of skew and 7.9 ps of
derates where its clock paths part, against 30.7 ps of clock-to-output
less 10.3 ps of hold time and 8 ps of uncertainty, so the 10 ps margin
decided it. Without the margin sign-off would buffer only 35% of these
ends. The global route stage also padded 2,091 ends that already met the
margin. The flow's timing credits the shared clock path exactly as
sign-off does, so neither the credit nor the margin was changed. The
chains are instead ordered on the clock tree (see Scan), and hold repair at
global route touches only ends under the margin. The block then carries
1,051 hold buffers (run r18).

.. list-table::
   :header-rows: 1

   * - Mean hold parts at FF, buffered ends of r13 (ps)
     - Clock tree stage
     - Sign-off
   * - Skew, launch to capture
     - 6.3
     - 6.5
   * - Derates where the clock paths part
     - 8.5
     - 7.9
   * - Clock-to-output
     - 31.6
     - 30.7
   * - Hold time
     - 10.3
     - 10.3
   * - Uncertainty
     - 8.0
     - 8.0
   * - Repair margin
     - 10.0
     - 0
   * - Data delay needed beyond clock-to-output
     - 11.5
     - 1.9

Setup is repaired to 40 ps before routing. The block aims at 45 ps at SS
in sign-off, and the routed and extracted block has come out 15 to 35 ps
above the clock tree stage's estimate. With no margin the loop of one lane
kept only 44.3 ps, and 55 ps bought 20 ps more slack for an SLVT share of
9% (trial builds in run r16).

The Liberty views are held to the routed block at every port group. A
one-instance wrapper of each view is timed with the block's own port
budgets, launched and captured at the budget edges that the integration
notes give (the early and late clock arrival at the register that the
block's port delays name), without derates of its own, since the view's
arcs carry them. Its worst setup and hold slack at each group must match
the block's, timed with its SPEF, within 4 ps. The block's output slacks
are taken without the clock reconvergence credit between the launching
register and that register, because a virtual clock can't receive it.
``rst_n`` is left out, and of ``hresetn`` only the hold is compared,
because their bound ignores clock latency and the view's arcs hold the
tree.

Both sides use the same netlist, parasitics and corner, so a faithful
view differs in two ways. Interpolation in its tables, whose slew indices
lie 40 to 80 ps apart, moves a port delay by well under 1 ps. The
constraints' driver on each clock port sees the view's clock pin as one
lumped capacitance (9.9 fF for ``clk``), where in the block it sees the
routed net with its resistance, so the clock arrives at the pin later in
the wrapper. On the path from ``s_axis_tuser[0]`` at SS the driver's delay
is 19.7 ps in the wrapper and 14.7 ps in the block, and the views of all
four levels built from the current RTL differ from their blocks by 5.1 ps
at most. The tolerance is 6 ps. It still exposes a view whose
clock-to-output arcs lack the 5% derate, which read up to 21.4 ps better
than the block at the output groups of release 1.2's layout, and the
check's fault run fails at four items.

Floorplan
---------

The first estimate was 50,000 cells of about 7,500 um2 with scan and
7,032 um2 of macros, so a core of about 27,400 um2 at 53% utilization, near
203 by 135 um at 1.5 to 1. The outline is computed by the floorplan script
from the synthesized area and is fixed at RTL freeze. At the second freeze
it came to 214.272 by 142.020 um (30,431 um2, see RTL freeze), and the
block as measured (run r13) fills 53.7% of its core after synthesis and
has 63,020 placed cells after routing. Its width is a multiple of 0.192 um (three M7
tracks of 0.064 um), so that the reserved tracks of abutted copies line up
when copies are placed on a 0.192 um grid in x.

All seven macros stand along the south edge in data-flow order, flush with
the edge, on the manufacturing grid and unrotated (R0 or MY), because their
pins are on M4 along one long side. From the west: the line buffer with the
coarse row store 0.48 um above it in the south-west corner (mirrored, pins
facing east; the gap keeps wires into the store's lowest pins clear of the
line buffer on M4), then the four gain banks standing singly with about 20 um of logic
between neighbours, each with its pins facing the logic on its west, and
the edge-error memory at the south-east corner (pins facing west). Spreading
the gain banks keeps each 8 mW bank in its own bump cell and leaves
full-height logic between them. The lanes run as horizontal stripes, lane 0
at the north, each flowing west to east. Over the macros the stripes narrow
to the 50 um above them. The unpacker and coarse unit sit at the west end,
the deskew and output buffer at the east end, and the register block at
the north centre under the AHB pins. Macro halos leave room for the hold
buffers that the fakeram pins need.

The core's rows stop one row (0.27 um) short of the die's south and north
edges. Rails lie on row boundaries, and the cells of an outer row reach a
few tens of nm past it, so a core flush with the die would put VSS rails,
their vias and cell shapes across the boundary of a block that the chip
abuts. The macros still stand on the die's south edge, below the first
row. The GDS and the LEF abstract therefore end exactly at the die, and
``make check-boundary`` holds both to it.

Density pins are on the west edge and dose pins on the east edge, on M4 and
M6. AHB, interrupt, clocks, resets and scan pins are on the north edge on
M5. No pin is on M7.

The pins stand where release 1.2 placed them. The pin placer followed the
netlist, so a change of the RTL or a speed grade's own synthesis would have
moved them off the chip floorplan. The floorplan therefore reads every
signal pin's layer and rectangle from a pin file (``flow/bromo_pec.pins``),
generated once from release 1.2's routed DEF by ``scripts/pin_file.py``,
and stops when the file and the netlist do not name the same ports. The
LEF check compares each pin of the abstract with the file. In release 1.2
the placer had put the west and east pins above the SRAMs on their edge,
at least 2 um clear of them, with the data bits of each stream in order,
and each pin on whichever of M4 and M6 had a free track. The supply pins
are the M9 straps of the power grid.

Signals route on M2 to M7. Every third M7 track, counted from the first
track at the die's west edge, is reserved for the chip's band-data bus and
carries a routing obstruction over the whole height, so one third of M7 is
unavailable to the block.

Power grid
----------

The grid is M1 and M2 rails, M5 and M6 straps, and wide M8 and M9 straps
of 1.6 um, with M4 to M5 connections to the macros' rails. Each rail has an
M5 strap of 0.12 um every 2.7 um, an M6 strap of 0.288 um every 5.4 um and
M8 and M9 straps every 5.4 um. The M5 pitch is half the first plan's,
because the logic power came out well above the estimate below and VSS
then read 3.4% at the floorplan. The M5 straps run out to the die's south
and north edges, because the macros' lowest M4 rails lie below the core's
first row and meet M5 nowhere else. M6 to M8
via stacks stand only on free M7 tracks, at most one in each group of three
tracks, because V6 cuts on two adjacent tracks break the cut spacing.

Static IR drop is limited to 3% per rail. The macros are taken at 5 mW for
each 256x64, 128x64 and 256x32 macro and 8 mW for each 256x128 macro, 47 mW
in all, and the logic was first estimated at about 30 mW, about 2.9 W/mm2
over the core. The floorplan's own estimate, at an input activity of 0.1,
is about 91 mW of logic, and the grid is checked against it. On the routed
netlist, while density streams at the full rate, sign-off measures 86.6 mW
at the typical corner and a static drop of 1.88% on VDD and 1.07% on VSS
(run r15, see Power on the stream). Both worst points lie at the coarse
row store in the south-west corner. The feed is modelled as the chip's
bump pads, 16 um squares on a 50 um pitch for each rail, with source
points on the M9 straps under each pad. The grid is checked for drop at
the floorplan stage. On the chip, the block's drop adds to that of the
chip grid above it, so the chip grid's budget is what remains of the
chip's total after this block's measured drop.

Power on the stream
~~~~~~~~~~~~~~~~~~~

Power and the static drop are judged over the stream window of the
testbench's ``workload`` run, between the times that the run prints as
``stream_start_ns`` and ``stream_end_ns``. The window opens when the first
header beat is offered, after the resets and the kernel and gain map loads
over AHB, and it closes 300 cycles after the last dose beat has left. In
the workload run it spans 163,986 to 176,075 ns, 12,089 ``clk`` cycles of
the run's 176.1 us. The loading before it, 93% of the run, is left out,
because no density streams during it.

The workload streams three frames of 5, 2 and 3 bands joined by frame
seams, and the last frame ends with a closing band. That is 10 input bands
(10,240 column beats and 224 header beats) and 11 output bands. The input
is valid whenever the testbench has a beat, and ``m_axis_tready`` is held
at 1. The data are these:

- Density is a layout-like pattern drawn from a seed for each frame.
  Columns 0 to 299 hold vertical lines on a pitch of 6 to 16 pixels with a
  pixel of 96 at each line's right edge. Columns 300 to 559 hold horizontal
  lines, pairs of full and empty rows with a row of 140 after each pair.
  Columns 560 to 799 hold square contacts of 5 to 11 pixels, and columns
  800 to 1023 a diagonal edge with a five-pixel ramp and full coverage to
  its right. Of the pixels sent, 35% are 0, 54% are 255 and 11% lie
  between.
- One tap set, committed before the window: fine taps 0x250, 0x060 and
  0x00C (the kernel sums to 1.0), coarse taps 0x040, 0x034, 0x02A, 0x01C,
  0x016 and 0x00C, ``mb`` 0x580 (1.375), ``mf`` 0x0C0 (0.1875) and ``mc``
  0x1C0 (0.4375). Every tap is non-zero. The factor ``M`` stays between about
  0.86 under full coverage and 1.375 in empty areas, and is never
  clamped.
- Gains drawn at random for each column and lane from 0x7C0 to 0x83F (0.97
  to 1.03), in all four banks.
- Doses of at most 313 (Q4.8), so the levels are 0, 1 and 2 only, in 45.0%,
  53.8% and 1.2% of the output pixels.

The activity in the window was measured in an RTL simulation of the
workload run with the RTL and testbench of commit e2a4cff, from which the
release layout was built. The netlist simulation that sign-off uses prints
the same window.

.. list-table::
   :header-rows: 1

   * - Activity in the window
     - Measured
   * - ``s_axis`` transfers
     - 10,464 in 12,089 cycles (86.6%), with ``s_axis_tvalid`` high in
       88.6% and ``s_axis_tready`` in 89.3%
   * - Column beats, first to last
     - 10,240 in 10,416 cycles (98.3%)
   * - ``m_axis`` transfers
     - 11,264 in 12,089 cycles (93.2%), with ``m_axis_tready`` high in all
   * - Output beats, first to last
     - 11,264 in 11,456 cycles (98.3%)
   * - Pipeline advance
     - High in every cycle
   * - Density bits (``s_axis_tdata``)
     - 0.067 toggles a bit per column beat
   * - Dose bits (``m_axis_tdata``)
     - 0.040 toggles a bit per output beat

The first 300 cycles hold the first band's 48 header beats and its coarse
passes, and the last 300 follow the last dose. The closing band takes
about 1,040 cycles between them, in which no input is read and lanes 1 to
7 carry zero density.

.. list-table::
   :header-rows: 1

   * - Power at TT, stream window
     - mW
   * - Clock network
     - 5.2
   * - Registers
     - 10.8
   * - Combinational logic
     - 3.8
   * - SRAM macros
     - 66.8
   * - Total
     - 86.6

These are the figures of run r15 (``signoff run --only power,ir`` on the
release layout). The macros' share is the 47 mW above plus 19.8 mW from
their Liberty views, about 2.8 mW each whatever their accesses, so it is an
estimate and does not follow the data. The hold buffers draw 0.19 mW.

The flow of the workload stands for the block at full rate. The pipeline
advances in every cycle, so every clock gate stays open, and columns enter
at 1024 in 1040 cycles, the specified sustained rate. The clock power,
including that of the registers' clock pins, is therefore that of full
rate. The data do not stand for it. The density bits toggle 0.067 times a
column beat, against 0.5 for random density and the 0.1 that the
floorplan's estimate assumes, and the doses reach three of the 16 levels,
so the combinational power and the data part of the register power are
low bounds. The workload lacks the following:

- Density with a high toggle rate, random or mostly grey. 89% of its
  pixels are 0 or 255.
- High doses. With gains within 3% of unity and the factor below 1.375,
  no dose reaches 512, so the top bits of the dose products and levels 3
  to 15 never switch. Gains at the ends of their range and factors at the
  clamps occur only in other runs.
- Kernel changes. One tap set holds through the window, with no commit and
  no change of set at a band start.
- Backpressure and input gaps. ``m_axis_tready`` never falls and the
  input never pauses within a band, so no stall closes the clock gates.
- Register traffic. No AHB access falls in the window, so the ``hclk``
  domain and the crossing are idle.
- Length. The window holds 10 bands in 12.1 us, and about 1,640 of its
  cycles carry no frame data at full rate (the first band's coarse passes,
  the closing band and the tail), so the power averaged over it lies
  below that of an endless stream of frames joined by seams.
- Glitches. The activity comes from a simulation without cell delays, so
  the glitch power of the adder and multiplier trees is left out.

Clock tree
----------

``clk`` drives about 12,000 registers, the clock gates and the seven
macros. The tree is built on M5 and M6 wire estimates, with the macros'
clock pins taken off before tree synthesis and hung on the register tree
after it, so that no macro is clocked ahead of its registers. The targets
are 300 ps of insertion, 30 ps of skew at the port registers and 60 ps of
clock slew at typical. ``hclk`` is a small tree under the register block.

Scan
----

Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after the first global placement. Once the clock tree
is built the chains are ordered again: the flip-flops are grouped by the
leaf buffer that clocks them, the groups are walked in rows that turn at
the edges (10 um apart), and each group is walked the same way inside, in
rows 3 um apart. The sequence is then cut into eight ``clk`` chains of
equal length, and the ``hclk`` chain is ordered the same way. Neighbours
that share a leaf buffer see almost no skew, so their scan paths need no
hold buffer (see Timing budgets). ASAP7's scan
flip-flop has only an inverted output, so the chains invert at every
stage; the shift test accounts for it. No chain ends on a synchronizer's
first stage.

The shift test runs the final netlist with ``scan_en`` at 1 and both
clocks at the 10 ns shift period, starting from unknown register contents.
Each chain receives alternating bits, then a one that walks across the nine
chains, then a random sequence with a seed of its own, for about twice the
length of the longest chain. A chain passes when its ``scan_out`` repeats
its ``scan_in`` uninverted, exactly as many cycles later as the flow's
chain list gives it flip-flops, in every cycle after the first flush. A
broken, shortened, lengthened, crossed or inverted chain therefore fails.
Every register of the netlist must stand in exactly one chain of the list,
because the test cannot see a register outside the chains. ``make
scan-shift`` runs the test. ``make scan-shift-fault`` runs it on a copy of
the netlist in which two flip-flops of chain 3 have traded scan inputs, and
requires it to fail on chain 3 alone.

Spare cells and metal-only changes
----------------------------------

The chip carries 16 copies of the block, so a fix found after the base
layers are made must be possible by changing metal alone. The layout
therefore carries spare cells, spread over the core, and a metal-only ECO
stage maps a fix onto them.

A late fix in this block most likely needs one of the following:

- a register bit, such as a sticky status or an enable in the register
  block, or a pipeline bit that holds a condition for one more cycle
- a compare of a count or a field against a register value
- a select in a read path (the register read data, a gain or edge-error
  read) or in a control path
- a gate in a handshake (the stream ready and valid, the register request
  and acknowledge) or in a stall condition

Each takes a few gates of common functions, sometimes a flip-flop, a
buffer where the new wire is long, and hold delay where a new path runs
from one flip-flop to another under a different clock gate.

Spare groups
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Use
   * - Gate group
     - ``INVx2``, ``BUFx4f``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``,
       ``AO22x1``, ``AOI21x1``, ``OAI21x1``, ``HB1xp67``, ``TIEHIx1``,
       ``TIELOx1``
     - Logic of a fix, a buffer that drives a long ECO wire, hold delay, a
       constant one, and the tie that holds the group's spare inputs low
   * - Flip-flop group
     - Two ``SDFHx1`` on ``clk`` and two ``HB1xp67``, tied by a gate group
     - A new register of the compute side, with hold delay for its paths
   * - Register block group
     - Four ``SDFHx1`` on ``hclk`` and a gate group, near the register
       block
     - A register bit or response condition of the AHB slave

Other functions are built from these. An AND or OR is a NAND or NOR and an
inverter, a two-way select is an ``AO22x1`` with the select inverted, an
equality compare is ``XOR2x1`` into a NOR or NAND, and a register with an
enable is a spare flip-flop whose D takes an ``AO22x1`` that recirculates
its value. ``SDFHx1`` has only the inverted output, which the fix takes
through an inverter or absorbs into the logic it feeds.

Every input of a spare gate and hold buffer, and the D input of each spare
flip-flop, is tied to the group's ``TIELOx1``, and outputs are left open.
A tied input keeps a spare from floating and from switching. The gates,
hold buffers and ties are kept from the optimiser (dont_touch), so that
no repair stage resizes, removes or uses them.

The spare flip-flops are ``SDFHx1``, the scan flip-flop that the RTL's
flip-flops map to. They are created after the first global placement,
with their clock pin on the ``clk`` port's net (``hclk`` for the register
block group), before the chains are stitched. The tree builder then makes
them sinks of leaf buffers of the compute tree, so using one changes no
clock cell, wire or sink. Stitching, the order on the clock tree, the
chain balance, the chain checks and the shift test all include them, and a
used spare stays in its chain. The flip-flops are not kept from the
optimiser, because the tree builder refuses a kept sink.

There is no spare clock gate. A gate would need its own clock pin on a
leaf and new sinks behind it, which changes the clock tree, while a
register with an enable costs one ``AO22x1`` on a free-running spare.

No spare may become a synchronizer stage. A new crossing needs two
flip-flops placed together with a bounded wire between them, in the
synchronizer wrapper that the crossing check knows, so a fix that needs
one needs base layers.

Count and spread
~~~~~~~~~~~~~~~~

Gate groups stand on a regular grid over the core, at every grid point
whose tile holds rows of standard cells, moved to the nearest free place
clear of the macros and their halos. The grid has 13 by 7 tiles of 16.5 by
20.2 um, so a cell lies at most 18.3 um from the centre of its tile, and
the few microns that are left absorb the groups moved off the gain banks.
Flip-flop groups take every second tile of every second tile row, shifted
by one tile from one such row to the next, which reaches about 28 um
where a plain grid of every second point reaches 37 um. The odd counts of
tiles put flip-flop groups in the outer tiles on every side. A flip-flop
group stands beside the clock gate or ungated register nearest its tile's
centre, where one lies in the tile, so that the tree builder can hang it on
a leaf that it builds anyway, and is tied by the gate group of its tile.
The requantizer's loop has a second set of gate groups at the tile
corners, because a fix inside the one-cycle loop has little slack for
wire. The register block has its own group on ``hclk``, at the median of
the ``hclk`` flip-flops. The grid and the regions are settings of the flow,
and the regions follow where each unit's flip-flops lie.

The spread is judged by two figures on the routed block: the largest
Manhattan distance from the centre of any standard cell to the centre of
the nearest spare gate, and to the nearest spare flip-flop. The limits are
20 um and 40 um (``make check-spares``, which names the region and cell of
any miss). The grid gives 87 gate groups (one of them the register
block's), 26 flip-flop groups and the four flip-flops on ``hclk``, 1,067
cells (1.8% of the placed cells) of 114 um2. That is more than the 1% first
thought of, because the 20 um reach over a core of this size needs about
80 groups, and a group of fewer functions would send a fix further for
the ones it lacks.

.. list-table::
   :header-rows: 1

   * - Cost of the spares (run r20)
     - Value
   * - Cells
     - 1,067 of 58,879 placed cells
   * - Area
     - 113.6 um2, 1.2% of the cell area
   * - Leakage at TT
     - 1.0 uW in the flow's power report of the spare cells
   * - Clock power at TT
     - 0.13 mW more than run r18 (56 spare flip-flops and 31 more clock
       tree buffers)

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix may change M1 to M6 and the vias V1 to V5. V6 and everything above
it stays as built: M7 holds the reserved tracks of the chip's band-data
bus and the grid's M6 to M8 via stacks, and M8 and M9 carry the supply mesh
on which the chip's drop budget rests. New wires of a fix go on M2 to M6
only. A changed net keeps every shape that still serves it, and where it
runs on M7 its wire there is kept and the new branches join it below. A
fix that would have to take a pin off a net that reaches it over M7 is
refused, since it would change M7, and needs those masks as well. Every
other net keeps its wires. The stage reports the shapes that a fix
changed on each layer, which tells the chip team the masks to order.

The change list is derived from the corrected RTL, since no tool computes
a functional patch:

1. Correct the RTL and synthesize it with the released script, whose
   register policy keeps every register under its RTL name.
2. Compare the new netlist's registers with the layout's. The registers
   to change are those whose next state differs, as the equivalence
   checker reports them against the layout's netlist, and those that are
   new.
3. Take each such register's fan-in cone in the new netlist back to
   registers and ports that exist in the layout, and write it in the
   spare functions, decomposing as above. A new register is named in the
   change file by its RTL name. The spare that stands for it keeps its
   own instance name, because a renamed instance would count as a cell
   removed and another added, and the stage writes the pair to
   ``registers.txt`` beside its outputs. The equivalence check matches
   the register by its next state.
4. The metal-only ECO stage maps each new gate and flip-flop onto the
   nearest free spare of its function, reconnects the pins, reroutes the
   changed nets alone, times the changed ends at SS and FF on extracted
   parasitics, and pads any end under the hold margin with free spare hold
   buffers. It lists the spares it used in the change file.
5. Sign-off proves the result: the fixed netlist against the new
   synthesis and against the corrected RTL, the bench and its gate-level
   run on the fixed netlist, the layout against the one before the fix
   with no cell added, moved or removed and the held layers unchanged,
   and timing in both modes at SS and FF.

The other nets are held in the stage's own session: each is made a
special net with its shapes as special wires for the router's passes,
and gets its wiring back afterwards. A changed net that runs on M7 is
routed in a pass of its own that keeps its M7 wire. The stage then
compares every net, layer by layer, with the start, and fails if a cell
was added, moved or changed its master, if any net changed on V6 to M9,
or if a changed end has negative slack.

The change file has one command a line:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``net NAME``
     - A net that the fix creates. A name that already exists fails.
   * - ``gate LABEL FUNCTION {PIN NET ...}``
     - A gate on a spare: ``INV``, ``BUF``, ``NAND2``, ``NOR2``, ``XOR2``,
       ``AO22``, ``AOI21``, ``OAI21``, or ``AND2``, ``OR2``, ``XNOR2``,
       ``AO21``, ``OA21``, ``AOI22`` and ``MUX2``, which the stage builds
       from two spares.
   * - ``flop LABEL -register RTLNAME -clock CLOCK {D NET QN NET}``
     - A register on a spare flip-flop of ``clk`` or ``hclk``. With ``Q``
       in place of ``QN`` the stage adds an inverter.
   * - ``reconnect INST PIN NET``
     - A pin of an existing cell moved to another net.
   * - ``disconnect INST PIN``
     - An output of an existing cell taken off its net.
   * - ``tie INST PIN 0|1``
     - An input of an existing cell tied to a spare tie.
   * - ``used_spare LABEL INSTANCE CELL DISTANCE``
     - Written by the stage: the spare that it used for each part and the
       distance in um from the pins that the part connects. The stage
       fails if the committed lines differ from its own.

A new register hop between flip-flops under different clock gates must
keep the block's 6 ps of hold. By the parts of the hold table (see Timing
budgets), such a hop needs about 8 ps of data delay beyond the
clock-to-output, which the stage's 10 ps margin covers.

RTL freeze
----------

The RTL was first frozen at commit 261f96a. Synthesis then gave 51,814
cells and 14,619 um2 with the SRAMs, and 53% utilization at 1.5 to 1 gave a
die of 209.088 by 140.400 um (a width of 1,089 reserved-track periods).

A second review of the plan then found that frame boundaries missed the
throughput limit (review finding R16). The frame seam that fixes it adds a
second header row of 1,024 flip-flops and a three-result FIFO, which took
the cell area at the frozen outline to 54.7% against the target of 53%, so
the RTL was frozen again after the seam change. Synthesis gave 53,937
cells. Counted as the floorplan counts them, at their scan twins, they take
9,103 um2, and with the SRAMs' 7,032 um2 by the kit's LEF sizes 16,135 um2,
which at 53% and 1.5 to 1 gives a die of 214.272 by 142.020 um (53.2% of
its 30,315 um2 core), a width of 1,116 reserved-track periods and a height
of 526 rows. The floorplan
holds this outline. A later RTL change needs a reason from a report, a
review finding or a failing test.

The 1.1 GHz grade
-----------------

A faster data chip needs this block with the compute clock at 909 ps
(1.1 GHz): the same function, outline, pins, power grid, M7 reservation,
spares and chains, a drop-in for the same chip floorplan. The grade's
limits are those of the 1.0 GHz block except the compute period, the bound
on crossings and on ``rst_n`` (909 ps), and the SRAMs' power for the drop
(5.5 and 8.8 mW, scaled with the clock). The targets are setup of at least
45 ps at SS and at least 45 ps on every lane's loop, hold of at least 6 ps
at SS and FF in both modes, at most 3,150 hold buffers and at most 35% SLVT.

Baseline
~~~~~~~~

Release 1.2's routed layout was timed at 909 ps under the grade's limits
(run r23): the sign-off command's timing group, and the project's loop
and class scripts on the flow's own extraction at SS. Sign-off gave
-15.4 ps of setup at SS, with 14 of 37,634 ends missing by 88 ps in all;
hold is that of release 1.2 (+9.1 ps at FF). Every class below was sorted
by its own ends, whether or not any of them fails.

.. list-table:: Release 1.2 at 909 ps, setup at SS (run r23)
   :header-rows: 1

   * - Class
     - Ends
     - Under 45 ps
     - Worst (ps)
     - Cause read from the paths
   * - Loop, lanes 0 to 7
     - 93
     - 56
     - 29.5, 2.6, 8.4, 4.5, 6.9, 13.2, 13.2, 4.0
     - the carried-error sum runs through 15 full-adder arcs in a row
       (584 ps of lane 1's 763 ps of logic), nearly all LVT.
       The neighbour path (lane ``r-1`` into lane ``r``) also pays
       about 19 ps of clock OCV after the common-path credit, which
       a lane's own loop does not; lanes 1, 3, 4 and 7 are bound by
       their neighbour, lanes 2, 5 and 6 by their own loop, and lane 0
       by the edge error read from the memory
   * - Requantizer outside the loop
     - 792
     - 35
     - 7.3
     - the level registers take the same sum as the loop
   * - Fine convolver, multiplies
     - 928
     - 79
     - -13.9
     - the tap registers of the register block through the set select
       into the multipliers
   * - Fine convolver, adder trees
     - 352
     - 38
     - -19.3
     - the products into the three-level sum
   * - Fine convolver, other
     - 2,312
     - 0
     - 74.9
     - pre-add of the neighbours' density
   * - Coarse convolver, column sums
     - 368
     - 49
     - -19.4
     - column registers into the 22-bit coarse sum
   * - Coarse convolver, interpolation
     - 818
     - 34
     - -5.6
     - the pair registers of lane ``r-1`` into lane ``r``'s blend,
       a wire between lane regions on top of the blend's multiply
   * - Coarse convolver, row products and other
     - 8,446
     - 22
     - 2.5
     - the row set select into the row products
   * - Dose scaler, multiplies
     - 1,136
     - 304
     - -12.3
     - the modulation coefficients of the register block into the
       fine and coarse products, the widest multiplies of the block
   * - Dose scaler, gain and dose
     - 3,659
     - 148
     - 4.3
     - the gain chain into the density gain, and the gain into the
       dose
   * - Map reads (SRAM outputs)
     - 1,093
     - 0
     - 579.7
     - the read registers take the SRAM outputs directly
   * - Global stall
     - 58
     - 0
     - 387.5
     - the registered advance and its copies into the clock gates
   * - Stream in and out, register block
     - 4,654
     - 0
     - 93.0
     -
   * - Input and output ports
     - 519
     - 1
     - 45.0
     - ``s_axis_tuser`` into the ready register, at its 400 ps budget
   * - Scan ports in func
     - 12,422
     - 2
     - -9.2
     - ``scan_en`` into two clock gates' test enables through its
       buffer tree, at its 200 ps budget
   * - Crossings (909 ps bound) and ``rst_n``
     - 221
     - 0
     - 298.3
     - bounded without clock latency, far inside the bound

Every miss and near miss is a datapath that synthesis mapped for 1,000 ps:
the adders of the loop, the sums and the multiplies met the slower clock
with 76 to 136 ps to spare and lose 91 ps at 909 ps.
No class fails by wire or placement alone; the two that involve wire (the
tap and coefficient registers of the register block, and the pair registers
of the neighbour lane) fail by less than their logic does.

Fix at the cause
~~~~~~~~~~~~~~~~

- Synthesis at the grade's period. The grade has its own synthesis, read
  from the grade's constraints (909 ps) at the higher effort, so that the
  adders and multiplies are built for the shorter clock. This is the one
  fix for the datapath classes. A trial of it through the unchanged flow
  (run r24) took the worst loop path's logic from 763 ps (lane 1 in
  release 1.2) to 654 ps (lane 6), with 10 full-adder arcs in a row
  against 15, and gave 56,242 cells against 54,346.
- SLVT. Repair after the clock tree takes SLVT by slack, as in the 1.0 GHz
  block; no cell is forced to SLVT. The trial took 8.5% of placed cells to
  SLVT, against 6.2% in release 1.2, so the grade is far under its cap
  of 35% and the loop does not need every cell in SLVT.
- Sizing and placement. Timing repair sizes as before. The loop cells stay
  where the placer puts them, in the requantizer's channel between the
  last gain bank and the edge-error memory.
- Useful skew. The neighbour path of the loop is not a single-register
  loop, so it could take skew, but a later clock on lane ``r`` shortens
  lane ``r+1``'s path by the same amount, which makes the skew a chain over
  eight lanes that ends in the edge-error memory's write. The tap and
  coefficient registers of the register block could launch early, since
  their inputs have over 280 ps to spare. Neither is planned while
  synthesis at the grade's period meets the targets; they are the next
  step for a class that still misses.
- Utilization. The grade's netlist starts at 54.3% of the held outline,
  so the grade plans 54% where the 1.0 GHz block plans 53%.
- No RTL change is planned, since no class needs one.

What the grade keeps and changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is built by the same make rules into its own build folder, from
the same RTL and the same flow scripts. It keeps the floorplan, the outline,
the SRAM places, the pins (read from a pin file that release 1.2's routed
layout gave, so that neither grade's synthesis moves them), the power grid
and its bumps, the M7 reservation, the spare groups and the chain plan. It
changes the constraints' period and bound (a grade file that sets them and
reads the shared body), its synthesis, its planned start utilization, and
its own sign-off configuration and design file, whose clock gives the
bench and the power window the grade's period. Sign-off of the grade also
compares its ports, pins, pin order and outline with the 1.0 GHz block's
routed layout of the same commit. The windows in which a register access
after ``rst_n`` is refused follow the compute period, so the grade has its
own (see Register handshake).

Power, leakage and the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 drew 86.8 mW on the stream window at TT, of which 5.34 mW is
clock and 1.03 mW leakage, and dropped 1.88% on VDD and 1.07% on VSS. At
1.1 GHz the switching power grows with the clock, so the grade should draw
about 96 mW, a little more for its larger netlist, and about 1.3 mW of
leakage with 8 to 10% of SLVT. The static drop grows with the current, to
about 2.1% and 1.2%, which leaves the chip grid about 0.9% and 1.8% of the
3% budget, against 1.12% and 1.93% for release 1.2.

A strengthening of the grid below M8 was weighed. M5 and M6 carry straps
between signal tracks that the router uses, and wider or denser straps
there take routing; M7 is reserved for the chip apart from the stacks that
join M6 to M8, and more stacks take reserved tracks; M1 and M2 rails follow
the rows. None is cheap without giving up routing or the reservation, so
the grade keeps the grid and the chip team gets the smaller share above.

Closure
~~~~~~~

The fix above closed every class in one step (runs r24 to r27); no class
needed the SLVT, skew or RTL steps held in reserve, and no setting was
swept. Two misses came from the grade's layout rather than its timing:
the pins moved with the grade's netlist until the floorplan read the pin
file (run r24, sign-off's frozen check), and a spare flip-flop group went
44 um beyond the first gain bank because its clock sink still stood over
the bank after global placement (run r25); a grade now places such a
group at the nearest point outside the SRAM's keep-out.

.. list-table:: The grade against its targets (sign-off, run r27)
   :header-rows: 1

   * - Figure
     - Target
     - Planned
     - Measured
   * - Setup at SS
     - +45 ps
     - above 45 ps
     - +68.8 ps
   * - Worst loop at SS (own script on sign-off's extraction)
     - +45 ps
     - above 45 ps
     - +76.1 ps (lane 5)
   * - Hold at SS and FF, func and shift
     - +6 ps
     - as the 1.0 GHz block
     - +18.6 ps at SS, +8.1 ps at FF
   * - Hold buffers
     - at most 3,150
     - as the 1.0 GHz block (1,070)
     - 920
   * - SLVT share
     - at most 35%
     - 8 to 10%
     - 10.6%
   * - Power, stream window, TT
     - none
     - about 96 mW
     - 95.4 mW
   * - Leakage at TT
     - none
     - about 1.3 mW
     - 1.05 mW
   * - Static drop, VDD and VSS
     - at most 3%
     - about 2.1% and 1.2%
     - 2.07% and 1.18%

Leakage came out 0.02 mW above the 1.0 GHz block's (1.03 mW), well under
the plan's estimate of 1.3 mW.

The loop's headroom, from the grade's layout on sign-off's extraction:
each lane's worst loop path holds 16 to 22 cells, 2 to 11 of them SLVT,
with 600 to 653 ps in cells and under 5 ps in wires. Since a loop path's
delay does not depend on the period, the worst lane's 76.1 ps keeps the
45 ps margin down to a period of 877.9 ps (about 1.14 GHz), with the
clock tree and uncertainty as they are. The next steps would be SLVT on
the loop's remaining LVT full adders, a faster adder for the carried-error
sum, and a shared clock leaf for neighbouring lanes' loop registers.

The compact derivative
----------------------

A denser data chip places its 16 copies of the block closer together and
needs the 1.0 GHz block in a smaller outline. The derivative is the same
netlist, with the same clocks, port budgets, modes, layers, M7
reservation, power grid pitches, bump model, SRAMs and SRAM power, and the
same pin edges and pin order along each edge. Its limits are those of the
1.0 GHz block except the die goal of at most 25,200 um2 (against
30,431 um2). The goal is a ceiling. The derivative is closed in layout
alone, so the RTL, the synthesized netlist and both released levels stay
as they are. A miss that only an RTL change could fix is listed for a
later job that releases every level again.

Area budget
~~~~~~~~~~~

The area of release 1.3's 1.0 GHz layout (run r20's layout, rebuilt
unchanged in run r28) by the step that placed it, from ``make
cell-count``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Synthesized cells after repair, flip-flops as scan twins
     - 54,266
     - 9,308.3
   * - Hold buffers
     - 1,070
     - 73.9
   * - Setup, slew and port buffers
     - 1,830
     - 152.6
   * - Clock tree buffers
     - 640
     - 98.2
   * - Spare cells
     - 1,067
     - 113.6
   * - Scan output inverters
     - 6
     - 0.3
   * - Tap and end cells
     - 4,724
     - 137.8
   * - Tie cells, among the synthesized cells
     - 151
     - 6.6
   * - SRAMs
     - 7
     - 7,032.4
   * - Row halos and the soft keep-outs on the SRAMs' pin sides
     -
     - 2,290.1

At the floorplan the netlist holds 9,252.5 um2 of cells at their scan twins.
Placement adds about 5% to it (439 um2 in the 1.0 GHz block). The SRAMs,
their halos and keep-outs take about 9,310 um2 of the core in either
outline, because they do not shrink with it.

The outline is 193.536 by 129.870 um (25,134.5 um2, 17.4% smaller). The
width is 112 steps of 1.728 um, the smallest step that holds both whole
reserved-track periods (0.192 um) and whole sites (0.054 um), and the
height is 481 rows. It is the largest outline at 1.5 to 1 under the
ceiling, and the released netlist starts at 65.1% of its core. The next
step down (191.808 by 128.520 um) would start at 66.4% with no gain that
the chip asked for, so the derivative takes the first and gives up any
smaller outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - Derivative
   * - Die
     - 214.272 x 142.020 um, 30,430.9 um2
     - 193.536 x 129.870 um, 25,134.5 um2
   * - Core (one row inside the die at south and north)
     - 30,315.2 um2
     - 25,030.0 um2
   * - Free core for standard cells (less SRAMs, halos and keep-outs)
     - 20,992.7 um2
     - 15,723.7 um2
   * - Start utilization
     - 53.7%
     - 65.1%
   * - Placed utilization, with taps (expected for the derivative)
     - 55.8%
     - about 67.5%
   * - Standard cells over the free core, after routing
     - 47.1%
     - about 62.5%

Global placement works against a target density. With the padding of one
site on each side of a cell, the netlist alone needs 68.9% of the free core
(51.6% in the 1.0 GHz block, at a target of 65%), so the derivative aims at
78%, which leaves room for the cells that repair and the clock tree add.
The ceiling on placed utilization in the floorplan check rises from 62% to
70% for the same reason.

SRAMs and units
~~~~~~~~~~~~~~~

The SRAMs keep the 1.0 GHz block's arrangement along the south edge: the
line buffer with the coarse row store above it in the south-west corner,
the four gain banks standing singly 20 um apart, and the edge-error memory
in the south-east corner, each unrotated or mirrored as before. The banks
are centred between the two corner columns, so the west channel (between
the coarse row store's column and the first bank) and the loop channel
(between the last bank and the edge-error memory) shrink from 31.2 um to
20.8 um, and the strip above the 84 um banks from 57.5 um to 45.6 um.

Turning the SRAMs is not open, because their pins lie on M4 along one long
side and the floorplan keeps them unrotated or mirrored. Pairing the gain
banks would free one channel, but review finding R9 showed that abutted
pairs reach 3.3% of drop, and two banks would face their 96-bit read data
into one channel or away from the logic. Narrower gaps between the banks
would widen the loop channel at the cost of the channels where each lane's
dose scaler meets the map reads, which already hold the tightest spot of
the 1.0 GHz block's global route. The requantizer's loop kept 93.6 ps in
release 1.3, and its cells are local to each lane, so the narrower loop
channel is kept.

The units follow the data flow from west to east as before. The unpacker
and the fine convolver stand in the west channel and the one between the
first two banks, the coarse convolver (the largest unit) in the strip above
the SRAMs and above the coarse row store, the dose scaler in the channels
of the last three banks, the requantizer in the loop channel, the output
buffer over the edge-error memory, and the register block in the strip
under the AHB pins. The regions are not fenced, and placement follows the
nets.

Routing
~~~~~~~

The 1.0 GHz block routed 377,961 um of wire (run r20). Wire length scales
about with the outline's side, so the derivative should need about
343,500 um. Global routing's supply on M2 to M7, less the straps, the SRAMs'
obstructions, the reserved M7 tracks and the layers' adjustment, was
3,267,202 track units in the 1.0 GHz block and is 2,572,461 on the
derivative's core (the router's count in the first trial, run r30), 21%
less for 17% less core, because the SRAMs' obstructions do not shrink.
The demand should fall with the wire to about 607,800 track units, so the
overall usage rises from 20.5% to about 23.6%.
Release 1.3's global route overflowed on 2,294 gcell edges in its first
pass and ended with one track over, and its tightest spot lay on the pin
side of the second gain bank, where the map reads leave on M4. The
derivative keeps that pin side and its 4 um keep-out, so the same spot
is expected to stay the tightest one.

Power grid and bump feed
~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its pitches, offsets and stacks. The bump feed model
centres its pads on the die, so the pads are not scaled but placed anew:
on the derivative's die each rail keeps 12 pads and 288 source points on
the M9 straps (324 and 351 in the 1.0 GHz block), the lowest row of VDD
pads overhangs the south edge and the highest row of VSS pads the north
edge, and the pads move about 6 um south relative to the SRAMs. The derivative therefore has its own sources file,
generated by the flow's bump feed model from its floorplan, which its
sign-off configuration reads.

The floorplan's drop check, with the planned SRAM power and the logic at
an input activity of 0.1, gives 1.53% on VDD and 1.87% on VSS at the
derivative's outline, against 1.34% and 1.54% at the 1.0 GHz block's. The
release's sign-off figures on the stream window (1.88% and 1.07%) scaled by
these ratios give about 2.15% and 1.30%, which leaves the chip grid about
0.85% on VDD and 1.70% on VSS of the 3% budget, against 1.12% and 1.93%.
The integration notes give the share from the derivative's sign-off
figure.

Spares
~~~~~~

The 1.0 GHz block's tiles of 16.5 by 20.2 um would give 84 gate groups and
26 flip-flop groups on the smaller core, 1.76% of the placed cells. The
derivative places its groups along the structure of its core instead. Gate
groups stand in a column down the middle of each of the five SRAM channels,
at 9, 26, 43, 60 and 77 um, so that a cell at a channel's wall lies at most
about 18 um from one. Three staggered rows cross the strip above the SRAMs,
at 91, 109 and 127 um, with a group every 28 um in a row and each row
offset by half that from the one below. Three more groups cover the
corners that neither reaches, above the coarse row store and twice above
the edge-error memory. That gives 51 groups, within 19 um of every
standard cell on a map of the free core.

Flip-flop groups join the gate groups at 9, 43 and 77 um in every channel,
every second group of the top and bottom strip rows (offset by one from
each other) and the group above the coarse row store, 24 in all, within
35 um of every cell. A flip-flop group stands beside the clock gate or
ungated register nearest its gate group, within 5 um, so that the tree
builder hangs it on a leaf that it builds anyway. Where that sink still
stands over an SRAM's keep-out after global placement, the group takes the
nearest point outside it (the 1.1 GHz grade's rule). The loop channel has
four more gate groups, between the column's points and above the
edge-error memory, and the register block keeps its group on ``hclk`` at
the median of the ``hclk`` flip-flops. The regions are cut as the 1.0 GHz
block's, in the derivative's coordinates: the loop region is the whole
loop channel up to a little above 95% of the requantizer's flip-flops, and
the output buffer's region lies over the edge-error memory.

The derivative thus has 56 gate groups, 24 flip-flop groups and the four
``hclk`` flip-flops, 718 cells or about 1.2% of the placed cells. A grid
reaching 20 um needs about one group per 800 um2 of free core in the
ideal case, and the channels, which are narrower than the reach, need
groups at a shorter pitch than the open strip, so the count cannot come
down to 1% without giving up the reach.

Pins
~~~~

The pins keep their edges and their order along each edge. The west pins
(density, on M4 and M6) keep their heights, because the coarse row store
under them stands as high as before, and the east pins (doses) keep
theirs above the edge-error memory. The north pins (AHB, interrupt,
clocks, resets and scan) move to the derivative's width: each takes the
first M5 slot (0.096 um apart, as the pin placer used them) at or after
its place scaled by 193.536/214.272 and after the pin before it, clear of
the M5 straps by at least 0.072 um, the least that the pin placer left in
release 1.2. The pins are generated once into a pin file of the
derivative's own, which its floorplan reads and its LEF check compares
with.

Clock tree
~~~~~~~~~~

The tree is built by the same rules. The farthest sinks lie about 10%
closer to the tree's root than in the 1.0 GHz block, whose latest arrival
after the tree stage was 295.8 ps against the 300 ps target, so the
derivative's should come out near 270 ps.

Closure
~~~~~~~

The outline closed at its first trial, judged at placement and global
route (run r30) and routed in the next (run r31). The one miss of the
first trial was a spare flip-flop reach of 39.7 um, because flip-flop
groups drawn up to 8 um toward a clock sink left the foot of a channel
34 um away; they now stand at 9, 43 and 77 um of each channel and take a
sink within 5 um only. No setting was swept, and no class of path needed
more than the flow's own repair.

.. list-table:: The derivative against its targets (runs r31 and r32)
   :header-rows: 1

   * - Figure
     - Target
     - Planned
     - Measured
   * - Die area
     - at most 25,200 um2
     - 25,134.5 um2
     - 25,135 um2
   * - Setup at SS
     - +45 ps
     - above 45 ps
     - +58.6 ps
   * - Worst loop at SS (own script on sign-off's extraction)
     - +45 ps
     - above 45 ps
     - +80.2 ps (lane 7)
   * - Hold at SS and FF, func and shift
     - +6 ps
     - as the 1.0 GHz block
     - +14.5 ps at SS, +8.8 ps at FF
   * - Hold buffers
     - at most 3,150
     - as the 1.0 GHz block (1,070)
     - 880
   * - SLVT share
     - at most 35%
     - as the 1.0 GHz block (6.2%)
     - 4.3%
   * - Placed utilization after routing, with taps
     - none (70% at placement, floorplan check)
     - about 67.5%
     - 67.3% (66.5% at placement)
   * - Standard cells over the free core
     - none
     - about 62.5%
     - 62.4%
   * - Wire length
     - none
     - about 343,500 um
     - 353,556 um
   * - Global route supply used
     - none
     - about 23.6%
     - 24.5%, 2 tracks over at the end
   * - Spare cells and reach
     - about 1%, 20 and 40 um
     - 718 (1.2%), 19 and 35 um on the map
     - 718 (1.2%), 18.0 and 33.1 um
   * - Clock insertion after the tree
     - at most 300 ps
     - near 270 ps
     - 271.3 ps (249.4 ps routed)
   * - Static drop, VDD and VSS
     - at most 3%
     - about 2.15% and 1.30%
     - 1.54% and 1.48%

The drop came out lower on VDD and higher on VSS than the estimate, which
scaled the release's figures by the floorplan check's ratios. In the
derivative's sign-off the worst VSS point lies at the edge-error memory,
where the 1.0 GHz block's lies at the coarse row store, and a scaling of
the release's figures cannot follow such a move.

Functional ECO 1
----------------

The chip's test team compares each block's output after a test frame with
a signature that software computes from the same frame. The level
``bromo_pec-eco1`` adds the output signature of the interface's Output
signature section to the released 1.0 GHz block as a functional ECO on its
routed database. Every released cell keeps its place, the new logic goes
into free sites, and only the nets that the change touches are routed
again. The released RTL, scripts and levels stay as they are, and the
change to the RTL is a patch that the build applies to a copy. The grade
and the derivative do not take the change.

Why all layers
~~~~~~~~~~~~~~

A metal-only change cannot carry it. The signature needs 32 flip-flops
beside the output register, and the released spares hold one spare
flip-flop within 20 um of the output register's centre, two within 40 um
and seven within 60 um, of 56 in the block. The read path needs about
440 gates where 21 spare gates lie within 20 um of the output register and
101 within 40 um. The change therefore adds cells on the base layers, and
the spares stay free for later metal-only fixes.

Change list
~~~~~~~~~~~

The change is derived from a synthesis of the patched RTL with the
released script and settings, in three steps:

1. The equivalence checker compares the new synthesis with the released
   synthesis register by register. Two registers get another next state,
   ``u_regs.ahb_state_q[1]`` and ``u_regs.hresp_q``, because 0x0150 and
   0x0154 now decode as compute-side registers. Sixteen more points rest on
   registers that only the new netlist has: the data inputs of
   ``u_regs.rdata_c_q[15:0]``, whose read multiplexer now reads S. The new
   registers are the 32 bits of ``u_out_signature.signature`` and the clock
   gate ``u_out_signature.u_signature_gate.u_icg``.
2. Each of these 18 registers, the 32 new ones and the clock gate takes
   its fan-in cone from the new netlist, cut at registers, clock gates,
   SRAMs and ports, which the layout has under the same names. A gate of
   the layout with the same function of the same nets serves in place of a
   copy. The released gates that then drive nothing are swept.
3. The changed netlist, the layout's own with the cones in place, is given
   to the router's netlist update, which proves nets equal once more and
   keeps every cell that still serves.

The derivation gives 474 cells added (32 scan flip-flops, one clock gate
and 441 gates, 103 existing gates used) and 155 removed. In the trial
placement of the change the netlist update proved more nets equal and
added 369 cells and removed 86. Hold buffers on the new paths come on top,
about 40 by the shift hops below. The goals of the level are therefore at
most 560 cells added, at most 170 removed, none moved and at most 1,000
nets rerouted, against 744 nets with other pins in the trial.

Placement
~~~~~~~~~

The output register ``u_stream_out.m_axis_tdata`` sits at the east edge
(x 208 to 213 um, y 49 to 59 um), and ``u_regs.rdata_c_q`` at the north
centre (x 91 to 95 um, y 96 to 102 um), about 160 um apart along the
routes. The signature goes beside the output register, in the stream-out
region, so its 32 data inputs, ``m_axis_tvalid`` and ``m_axis_tready``
stay within about 10 um of their drivers, and the 32 read lines cross the
block to the register read multiplexer. Beside the register block the
data inputs would have to cross instead, as branches of the output ports'
nets, which would load the output register against its 500 ps port budget.
The stage puts the signature's flip-flops and clock gate at the output
register's clock gate and the other new gates at the centre of the pins
that they connect to. The legalizer then takes the nearest free sites,
with every released cell locked. Fillers leave the sites that new cells
take and return after routing.

Clock
~~~~~

The signature's clock gate is a wrapper clock gate whose enable is an
accepted beat, a clear or the compute reset. The reset term keeps the
block's rule that every gate opens during reset, so ``rst_n`` clears S
while the output is stalled. The gate's clock comes from the tree leaf
that drives the output register's gate (``clknet_leaf_78_clk`` in the
released layout), so the hop from ``m_axis_tdata`` to S starts and ends on
one leaf. In the trial the leaf reached the gates at about 266 ps and the
output register at about 300 ps. The new gate drives its 32 flip-flops
directly, so S is expected at about 300 to 320 ps, within the 300 ps of
the tree's other leaves plus one gate, and within 20 ps of the output
register.

Scan
~~~~

The 32 new flip-flops are scan flip-flops (SDFHx1). They are stitched in
bit order as one segment into the ``clk`` chain that passes the output
register, chain 5, between ``m_axis_tdata[19]`` and ``m_axis_tdata[14]``.
The segment has an even length, so the chain keeps its parity and its end
inverter. Chains 0 to 7 then hold 1,521 to 1,554 flip-flops, 2.2% apart
against the 5% limit, and chain 8 keeps the ``hclk`` registers alone (122,
and 125 since the fabric reset's synchronizer, run r38). Each new flip-flop takes its scan enable from the output register's
scan enable net, and the clock gate from the one of the output register's
gate.

Routing
~~~~~~~

The changed nets are routed on M2 to M6, as in a metal-only change, so V6
and everything above it, the reserved M7 tracks among them, stay as
released. Every other net keeps its wiring unless a new cell's pins force
a change, as where the router's incremental session removes the detailed
wire of a net whose pins change. Such nets are listed by the layout
comparison of the stage against the start.

Timing budget
~~~~~~~~~~~~~

At SS with the block's uncertainty and derates:

.. list-table::
   :header-rows: 1

   * - Path
     - Logic and wire
     - Expected setup slack
   * - Output register to S
     - clock-to-output, three gate levels, under 10 um
     - about 800 ps
   * - S back to S
     - clock-to-output, three gate levels
     - about 800 ps
   * - S to ``u_regs.rdata_c_q``
     - clock-to-output, 160 um of wire, read multiplexer of five levels
     - about 500 ps
   * - Clear to S and to the gate's enable
     - decode in the register block, 160 um of wire, two levels
     - about 400 ps
   * - ``m_axis_tready`` to the gate's enable
     - 500 ps input delay, two levels, gate setup
     - about 350 ps

Hold at FF is the risk. The output register and S hang on one leaf, so
each hop keeps its clock-to-output and gates against 8 ps of uncertainty
and up to 20 ps of skew. The scan hops into and within the segment have no
logic at all. The stage times every end of a path through a changed net at
SS and FF after routing, and puts hold buffers before an end under the
10 ps margin, as the flow's own repair does.

What the frozen check keeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's ``[frozen]`` section starts from the 1.0 GHz block's routed
DEF of the same commit and keeps ports, pins, pin order, outline,
placement and the clock tree, with the layers V6, M7, V7, M8, V8 and M9.
Its ``except`` list holds two kinds of names only. The dead gates that the
change removes are taken out of placement on purpose. The new clock gate
and the 32 new flip-flops are new sinks and a new clock cell on the tree.
The list is written from the stage's report, and a check fails when the
committed list differs from the one that the stage writes.

As built
~~~~~~~~

The first runs of the stage (run r35) changed the plan in four places.

- A released gate that the change leaves driving nothing stays in place
  when one of its nets has wire on V6 or above, because taking its pin off
  the net would cut that wire, and the frozen layers must not change. The
  derivation keeps 19 such gates and the gates that feed them, so the
  netlist update removes 7 gates, not about 90.
- The netlist update joins new pins to released nets that cross the block
  on M7. Routing a new pin to such a net let the router tap the M7 wire
  with a new V6 via, so each of these nets (46) now drives its new pins
  through a buffer placed beside its driver, where the router joins the
  buffer's input far below M7.
- The read lines and the tapped branches are long, and the first layout
  had 87 pins over the 320 ps slew limit. The stage repairs the new nets
  and those that gained pins with every released cell and net kept from
  the repair, which adds 39 buffers, and it moves new pins that the
  netlist update joined to an input port onto the port's input buffer.
- The new clock gate drove its 32 flip-flops with an edge of 90 ps at TT
  against the 60 ps limit, so it takes the cell that the tree gave the
  output register's gate (ICGx8DC).

With these the stage adds 485 cells (32 flip-flops, the clock gate, 366
gates of the cones, 46 tap buffers and 39 repair buffers, with 1 hold
buffer in some runs) and removes 7, and routes about 1,120 nets again:
the cones' nets, the 46 tapped branches and about 220 held nets whose M2
wire lay over a new cell's pins. The level's goals stay at 560 cells
added and 170 removed, and the goal on nets rerouted is 1,150 in place of
the first estimate's 1,000, which did not count the taps and the held
nets over new cells.

On the layout of the synchronized fabric reset (run r38) the stage gained
three more rules. The router's netlist update pairs nets by function, so it
may join a new pin to any leaf of the clock tree or to any net of the scan
enable: it hung the new clock gate on a branch high in the tree, which
moved the clock 20 ps later at the coarse unit's lanes 4 to 6. The clock
and scan enable pins of new cells are therefore joined to the nets that the
changed netlist names, and a clock net that ends with the pins that it
started with gets its start wire back. The new cells get setup repair with
every released object kept, and an end whose net holds frozen wire gets no
hold buffer, because a buffer there made the router cut the frozen wire
anew. With these the stage adds 405 cells (32 flip-flops, the clock gate,
the gates of the cones, 21 tap buffers and 41 repair buffers) and removes
17, keeps 12 dead gates for their M7 wiring, and routes about 920 nets
again.

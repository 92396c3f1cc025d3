Bromo-PEC interface
===================

Bromo-PEC takes rasterized pattern density for one column group of a
multi-beam mask writer, corrects it for short-range proximity, backscatter
and heating, scales it by each beamlet's gain, and dithers the result to
4-bit dose levels. This document specifies what is seen at the ports and
in the registers. It is the reference for the bit-exact model and for the
testbench. ``LANES`` is 8 throughout; widths that follow it are given at 8.

Ports
-----

All ports are synchronous to the clock named in the table. Every output is
driven from a register, except that ``hresetn`` low also forces
``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` to their reset values through a
gate (see Resets), and that ``ahb_hreadyout`` rises through a gate from
``hclk`` registers in the cycle that ends a compute-side access with OKAY
(see Access timing).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low, asynchronous at the pin, released on an
       ``hclk`` edge
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Density beat: row ``r`` in bits ``[8r+7:8r]``
   * - ``s_axis_tuser``
     - in
     - 3
     - ``clk``
     - Bit 0 header beat, bit 1 first band of a frame, bit 2 last band of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last column beat of a band
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - Dose beat: lane ``r`` level in bits ``[4r+3:4r]``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of an output band
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``,
       ``hresp`` out
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - Chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs

Data flow
---------

Coordinates
~~~~~~~~~~~

A frame is a stripe of the pattern, 1024 columns wide and ``8 N`` rows
high, sent as ``N`` bands of 8 rows. Input band ``b`` (``b = 0 .. N-1``)
holds rows ``8b`` to ``8b+7``. Row ``y`` and column ``x`` are counted from
the frame's top left corner. Density ``D(y, x)`` is unsigned Q0.8 (0 to
255). Outside the frame (``y < 0``, ``y >= 8N``, ``x < 0`` or ``x > 1023``)
density is 0.

The coarse grid has cells of 8 by 8 pixels. Coarse row ``c`` and coarse
column ``k`` (``k = 0 .. 127``) hold the coarse density ``C(c, k)``,
unsigned Q0.8, which the rasterizer computes and sends. ``C`` is 0 for
``c < 0`` and for ``k`` outside 0 to 127.

Input stream
~~~~~~~~~~~~

Each band is a sequence of header beats (``s_axis_tuser[0]`` = 1) followed
by exactly 1024 column beats (``s_axis_tuser[0]`` = 0). Column beat ``x``
carries ``D(8b+r, x)`` in byte ``r``. ``s_axis_tlast`` is 1 on column beat
1023 and 0 on every other beat.

A header carries coarse rows, 16 beats a row. Beat ``j`` of a row carries
coarse columns ``8j`` to ``8j+7``, column ``8j+i`` in byte ``i``. Band
``b`` needs coarse rows up to ``b+2``, and its header brings them in order
as the table gives. The last band of a frame is the exception: its row
``N+1`` is taken as 0, and in its place it carries row 0 of the next frame.
That row is used only at a frame seam, where the next frame's first band
then brings rows 1 and 2 alone.

.. list-table::
   :header-rows: 1

   * - Band
     - Header rows
     - Beats
   * - First band of a frame
     - 0, 1 and 2
     - 48
   * - First band at a frame seam (below)
     - 1 and 2
     - 32
   * - Band ``b`` that is neither first nor last
     - ``b+2``
     - 16
   * - Last band, ``N`` of 2 or more
     - Row 0 of the next frame
     - 16

A one-band frame is both first and last and carries rows 0 (not at a
seam), 1 and then row 0 of the next frame, 48 or 32 beats. Row 0 of the
next frame is sent as zeros when no frame follows. Row ``N`` lies below the
frame and must be sent as zeros for the frame to be corrected as a stripe
of its own; the block uses whatever is sent.

``s_axis_tuser[1]`` and ``s_axis_tuser[2]`` are read on the first beat of a
band. Bit 1 marks the first band of a frame and bit 2 its last; a one-band
frame has both. On the column beat that ends a frame's last band (the beat
with ``s_axis_tlast``, or column 1023), ``s_axis_tuser[1]`` = 1 asks for a
frame seam: the next frame follows at once, and its first band carries the
closing frame's last row. With ``s_axis_tuser[1]`` = 0 there the block
closes the frame with a closing band. Both bits are ignored on every other
beat. A beat that both starts and ends a band (no header and
``s_axis_tlast`` on column 0) gives both readings, so a source that holds
``s_axis_tuser[1]`` through a one-band frame asks for a seam.

Output stream
~~~~~~~~~~~~~

The output band ``b`` holds rows ``8b-1`` to ``8b+6``: lane ``r`` carries
row ``8b+r-1``. It has 1024 beats, beat ``x`` holding the dose levels of
column ``x``, lane ``r`` in bits ``[4r+3:4r]``. ``m_axis_tlast`` is 1 on
beat 1023. Every band that the block starts, including the closing band
below, produces exactly one output band, in order.

A frame's last row ``8N-1`` leaves in lane 0 of the output band after
its last band. At a frame seam that is the next frame's first band (the
seam band), whose lanes 1 to 7 carry the new frame's rows 0 to 6. Without
a seam the block inserts a closing band ``N`` of zero density with a
header of one zero coarse row, without reading the input. A level is
forced to 0 for every row outside a frame: row ``-1`` (lane 0 of a first
band that is not a seam band) and rows ``8N`` to ``8N+6`` (lanes 1 to 7 of
a closing band). In a seam band, lane 0 is computed entirely from the
closing frame (its row ``8N`` is outside that frame and taken as 0), and
lanes 1 to 7 entirely from the new frame (row ``-1`` and its errors are
taken as 0). If a seam is asked for and no band follows, the last row
waits for the next band.

Whether a row is outside its frame is decided by each pixel and never by
an empty slot. An empty slot leaves no carried error and no level in
lane 0, and ``FRAME_DONE`` takes a band's closing mark from lane 0's pixel
of the band's last column. Every column of a closing band is marked as
outside the frame, and none as a first band.

Arithmetic
----------

Every operation below is exact integer arithmetic. ``floor`` rounds
toward minus infinity, and ``>>`` is an arithmetic shift with the same
rounding. The model and the RTL must agree bit for bit.

Fine convolution
~~~~~~~~~~~~~~~~

The 3x3 kernel has three unsigned Q0.10 taps: centre ``tc``, edge ``te``
and corner ``tk``. For the output pixel ``(y, x)``::

    E = D(y-1,x) + D(y+1,x) + D(y,x-1) + D(y,x+1)                 (10 bits)
    K = D(y-1,x-1) + D(y-1,x+1) + D(y+1,x-1) + D(y+1,x+1)         (10 bits)
    F = tc * D(y,x) + te * E + tk * K                             (22 bits, Q4.18)

Coarse convolution
~~~~~~~~~~~~~~~~~~

The symmetric 5x5 kernel has six unsigned Q0.10 taps, selected by the
offsets ``(|dc|, |dk|)``: ``t0`` (0,0), ``t1`` (0,1) and (1,0), ``t2``
(1,1), ``t3`` (0,2) and (2,0), ``t4`` (1,2) and (2,1), ``t5`` (2,2). For
every coarse row ``c`` and coarse column ``k`` = 0 to 127::

    S(c, k) = sum over dc, dk in -2..2 of tap(|dc|,|dk|) * C(c+dc, k+dk)    (23 bits, Q5.18)

``C(c, k)`` is 0 for ``c < 0`` and for ``c > N``. ``S(c, k)`` is computed
with the coarse taps of band ``max(c, 0)`` of its frame.

Interpolation
~~~~~~~~~~~~~

Each pixel takes a value ``I`` between four coarse points with weights
that are multiples of 1/8. Vertically, row ``y`` uses coarse rows
``cv - 1`` and ``cv`` with ``cv = floor((y+1)/8)`` and weight
``wv = (y+1) mod 8``. Horizontally, column ``x`` uses coarse columns ``ch``
and ``ch + 1`` with ``ch = floor(x/8)`` and weight ``wh = x mod 8``; coarse
column 128 is taken equal to column 127::

    V(k) = (8 - wv) * S(cv-1, k) + wv * S(cv, k)                            (26 bits)
    I    = floor(((8 - wh) * V(ch) + wh * V(ch+1)) / 64)                    (23 bits, Q5.18)

In band ``b`` every row of lane ``r`` has ``cv = b`` and ``wv = r``. Lane 0 of a
closing band or a seam band carries row ``8N-1`` of the closing frame, with
``cv = N`` and ``wv = 0``.

Modulation factor
~~~~~~~~~~~~~~~~~

Three coefficients set the factor: ``mb`` unsigned Q2.10 (12 bits), and
``mf`` and ``mc`` signed Q1.10 (12 bits, two's complement)::

    P = mf * F + mc * I                                                     (signed, 37 bits)
    A = floor((mb * 2^18 - P) / 2^18)
    M = min(max(A, 0), 4095)                                                (Q2.10)

Dose
~~~~

``G(x, r)`` is the unsigned Q1.11 gain of lane ``r`` at column ``x``. The
dose of pixel ``(y, x)`` in lane ``r`` is rounded half up to Q4.8::

    Q = floor((D(y,x) * M * G(x,r) + 2^20) / 2^21)                          (12 bits, 0 to 4095)

Requantization
~~~~~~~~~~~~~~

Rows are scanned left to right. Each pixel carries a signed error ``e`` in
1/256 of a dose level (-128 to 127). Errors outside the frame, left of
column 0 and right of column 1023 are 0. For pixel ``(y, x)``::

    s     = 7 * e(y,x-1) + 3 * e(y-1,x+1) + 5 * e(y-1,x) + 1 * e(y-1,x-1)
    v     = Q + (s >> 4)                                                    (-128 to 4222)
    level = min(max(floor((v + 128) / 256), 0), 15)
    e     = min(max(v - 256 * level, -128), 127)

The output is ``level``. For a row outside the frame both ``level`` and
``e`` are 0.

Throughput and flow control
---------------------------

Backpressure on ``m_axis_tready`` and gaps in ``s_axis_tvalid`` within a
band freeze the whole pipeline; neither changes any output value.
``s_axis_tready`` can be low in any cycle, and is low while the input
skid buffer is full, while the coarse unit still uses the previous header
row, during the closing band, and during reset.

With the output always ready and the input always valid, a band after the
first of a frame takes 1040 cycles (16 header beats and 1024 columns),
measured between the acceptance of the first column beats of consecutive
bands. A seam band takes at most 1056 cycles (32 header beats and 1024
columns). A frame that ends without a seam costs more: its closing band
takes about 1040 cycles in which no input is read, and the next first band
spends about 300 cycles on its coarse passes before its columns start.
Frames joined by seams therefore stay close to 1040 cycles a band.

Pixels move through the lanes in slots, one slot for every advance of the
pipeline, and an empty slot when no column is taken. A band's first column
enters lane 0 at least 16 slots after the previous band's last column,
whatever the header, the output backpressure or an early ``s_axis_tlast``.
Each lane clears its carried error in every empty slot. The edge errors of
a band's last row are written to their memory four columns a word, in the
slot after the last lane has finished the word, which is 17 slots behind
lane 0. Lane 0 reads that memory in the slot of every column ``4w+1``. The
gap between bands therefore puts the last write of a band at least one slot
before the next band's first read, so a read never meets a waiting write.

The throughput figure (``band_cycles``) is measured in the sustained
workload of the testbench. It sends three or more frames joined by frame
seams, one of them of one or two bands, with the input always valid and
the output always ready, and ends the last frame with a closing band. The
figure is the largest number of ``clk`` cycles between the acceptance of
the first column beats of two consecutive input bands, across seams too,
and must not exceed 1056. The largest interval within a frame and the
largest across a frame seam are reported as well (``band_cycles_in_frame``
and ``band_cycles_frame_seam``).

Registers
---------

The AHB-Lite slave decodes ``haddr[15:0]``. Only word accesses are
supported (``hsize`` = 2, ``haddr[1:0]`` = 0). ``hburst`` and ``hprot``
are ignored, so every beat of a burst is an independent access. Unused bits
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Side
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x42504543
     - fabric
     - Block identifier
   * - 0x0004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - fabric
     - Event flags, bits below
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - fabric
     - Bits [5:0], one for each ``IRQ_STATUS`` bit. ``irq`` is 1 while
       ``IRQ_STATUS & IRQ_ENABLE`` is non-zero
   * - 0x0100
     - ``FINE_TAP_CENTRE``
     - RW
     - 0
     - compute
     - ``tc``, bits [9:0]
   * - 0x0104
     - ``FINE_TAP_EDGE``
     - RW
     - 0
     - compute
     - ``te``, bits [9:0]
   * - 0x0108
     - ``FINE_TAP_CORNER``
     - RW
     - 0
     - compute
     - ``tk``, bits [9:0]
   * - 0x0110 + 4n
     - ``COARSE_TAP_n``
     - RW
     - 0
     - compute
     - ``tn`` for n = 0 to 5, bits [9:0]
   * - 0x0130
     - ``MOD_BASE``
     - RW
     - 0x400
     - compute
     - ``mb``, bits [11:0]
   * - 0x0134
     - ``MOD_FINE``
     - RW
     - 0
     - compute
     - ``mf``, bits [11:0]
   * - 0x0138
     - ``MOD_COARSE``
     - RW
     - 0
     - compute
     - ``mc``, bits [11:0]
   * - 0x013C
     - ``KERNEL_COMMIT``
     - RW
     - 0
     - compute
     - Write bit 0 = 1 to commit the pending taps and coefficients. A
       write of 0 has no effect. Bit 0 reads 1 while a commit waits for a
       band start other than a closing band's
   * - 0x0140
     - ``BAND_COUNT``
     - RO
     - 0
     - compute
     - Bands started since ``rst_n``, closing bands included, bits [15:0], wrapping
   * - 0x0144
     - ``STATUS``
     - RO
     - 0
     - compute
     - Bit 0 a frame is open or a frame seam waits for its band, bit 1 a
       band has started whose output band has not left in full
   * - 0x8000 + 4(8x + r)
     - ``GAIN``
     - RW
     - none
     - compute
     - ``G(x, r)``, bits [11:0], for column ``x`` and lane ``r``

``IRQ_STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``FRAME_DONE``
     - The last beat of the band carrying a frame's last row leaves on
       ``m_axis``
   * - 1
     - ``HDR_SHORT``
     - A column beat arrived while header beats were due
   * - 2
     - ``HDR_LONG``
     - A header beat arrived after the header was complete
   * - 3
     - ``LAST_EARLY``
     - ``s_axis_tlast`` came on a column beat before column 1023
   * - 4
     - ``LAST_LATE``
     - Column beat 1023 came without ``s_axis_tlast``
   * - 5
     - ``FRAME_ERR``
     - A band opened a frame without ``s_axis_tuser[1]``, or had it set
       while a frame was open

An event sets its bit at most 8 T + B + 4 H after the ``clk`` edge at which
it occurs, and ``irq`` follows one ``hclk`` cycle later: the event waits up
to eight ``clk`` cycles behind an earlier one, crosses in up to the crossing
bound B, is synchronized on the second or third ``hclk`` edge after it
arrives, and is taken into the register on the next. With T the ``clk``
period and H the ``hclk`` period, that is 17.0 ns (``irq`` 19.0 ns) in the
1.0 GHz block and 16.2 ns (``irq`` 18.2 ns) in the 1.1 GHz grade.

Any other address, a narrow or unaligned access, and a compute-side
access that a compute reset refuses (see Resets) end with a two-cycle ERROR
response and have no effect. A write to a read-only register is ignored
and answered OKAY.

Access timing
~~~~~~~~~~~~~

A write to a fabric-side register completes with no wait state. A read
of a fabric-side register has one wait state. A compute-side access is
passed to the ``clk`` domain through a request and acknowledge handshake
and completes after it returns. Each of the handshake's crossings takes up
to the crossing bound B and is seen on the second or third receiving edge
after it arrives. The request rises no sooner than one ``hclk`` edge
after the access is taken from the bus and waits for the previous access's
acknowledge to fall, an OKAY ends the transfer in the cycle in which the
acknowledge is seen, and a gain access takes five ``clk`` cycles more than
a register access for its read and write. An access that directly follows
another compute-side access thus has at most 13 wait states for a register
and 15 for a gain in the 1.0 GHz block (11 and 13 in the 1.1 GHz grade),
and one that follows no access in the handshake's round trip at most 8 for
a register. The
first compute-side access after a reset has the bound under Resets. A gain
access also waits while the pipeline reads the same bank (about 256 cycles
of each band per bank) unless the pipeline is frozen. Only one access is
outstanding at a time.

Taps and coefficients
~~~~~~~~~~~~~~~~~~~~~

The tap and coefficient registers are buffered. A write goes to a
pending copy that reads back at once and has no effect on the pipeline. A
kernel is a set of taps and coefficients that is used whole. It is loaded
into the pending copy by any number of writes and then committed by
writing 1 to bit 0 of ``KERNEL_COMMIT``.

At the next band start after a commit, other than a closing band's, the
pending copy is loaded into the set that the band uses, and bit 0 of
``KERNEL_COMMIT`` returns to 0. A band that starts with no commit waiting
uses the same values as the band before it. Every stage that works on a band's pixels, and the coarse passes that
its header triggers, uses the band's set, while a stage working on the
previous band keeps its own. A band starts when ``BAND_COUNT`` counts it.
That is when its first beat is accepted on ``s_axis``, and for a closing
band when the last column beat of the band before it is accepted, unless
two earlier bands are still in the pipeline then. This happens only after a
band shortened by an early ``s_axis_tlast``, and the start then waits until
the last output beat of the band two before it has left on ``m_axis``, for
as long as ``m_axis_tready`` holds it. A commit that completes in that wait
is used by the waiting band.

A commit that completes on AHB before a band other than a closing band
starts is used from that band on. The order is free for a commit whose transfer overlaps a band start,
because the commit reaches the compute side a few cycles before its AHB
response, so the kernel is used from that band or the next one. A write to
the pending copy between a commit and the band start that takes it is
loaded with it. To keep two kernels apart, software waits until
``KERNEL_COMMIT`` reads 0 before it writes the next one. ``BAND_COUNT``
read after the commit completes tells which band starts next, and whether
it is a closing band is known from the stream.

A frame's last row is computed with the kernel of the frame's last band,
whether it leaves in a closing band or in a seam band, so a kernel applies
to whole frames when it is committed between them. The rest of a seam band
uses its own kernel. A closing band takes no commit: a commit that waits
when a closing band starts is taken by the next band that starts.

Gains
~~~~~

The pipeline reads the gains of column ``x`` for all lanes in one access,
after the band's column ``x`` beat is accepted (for a closing band, after
the band starts) and before output beat ``x`` is offered. A gain write is a read-modify-write of
that column's word. A band sees a gain that was written before the
pipeline read that column, and does not see one written after. A gain write
that completes before a band starts is seen by the whole band. The gain
memory is not reset and its contents are undefined until written; every
gain must be written before the first band.

Frames and malformed streams
----------------------------

The band sequencer keeps every band at its stated shape, so that the
pipeline always sees whole bands. Each error sets its ``IRQ_STATUS`` bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A band with ``s_axis_tuser[1]`` while a frame is open
     - ``FRAME_ERR``. The open frame ends without a closing band, so its
       last row is never sent. The band starts a new frame with 48 header
       beats.
   * - A band without ``s_axis_tuser[1]`` after a frame seam was asked for
     - ``FRAME_ERR``. The band is taken as the first band at the seam, with
       32 header beats.
   * - A band without ``s_axis_tuser[1]`` while no frame is open and no
       frame seam was asked for
     - ``FRAME_ERR``. The band starts a frame as if the bit were set, and
       48 header beats are expected.
   * - A column beat while header beats are due
     - ``HDR_SHORT``. The missing header bytes are taken as 0 and the
       beat is column 0.
   * - A header beat once the band's header is complete
     - ``HDR_LONG``. The beat is dropped, whether or not the band's columns
       have begun.
   * - ``s_axis_tlast`` on column ``x < 1023``
     - ``LAST_EARLY``. Columns ``x+1`` to 1023 are taken as density 0;
       the next beat starts the next band.
   * - Column 1023 without ``s_axis_tlast``
     - ``LAST_LATE``. The band ends with column 1023. Later beats, header
       beats included, are dropped up to and including the next beat with
       ``s_axis_tlast``, and raise no event.
   * - ``s_axis_tlast`` on a header beat
     - Ignored.

A frame is open from its first band until the last column beat of its
last band is accepted; the closing band or the seam band then follows.
``FRAME_DONE`` is set when the last beat of the output band that carries
a frame's last row (a closing band or a seam band) leaves on ``m_axis``.

Resets
------

``rst_n`` resets the compute side. It is synchronized into ``clk`` by two
flip-flops, so it acts two to three ``clk`` cycles after it falls, for at
least two cycles, and the compute side leaves reset three to four cycles
after it rises. A low pulse of three ``clk`` periods or more always acts. A
shorter pulse either acts in full or has no effect. While it acts,
``s_axis_tready`` and ``m_axis_tvalid`` are 0, every pixel in the pipeline
is dropped, no frame is open and no frame seam waits (the next first band
carries 48 header beats), the taps and coefficients (the pending copy
and every set) and ``KERNEL_COMMIT`` return to their reset values and
``BAND_COUNT`` to 0. The gain memory, ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep
their values.

After ``rst_n`` the next band is always the first band of a frame, which
takes its carried rows and the errors above lane 0 as zero. Nothing written
to the line buffer or the edge-error memory before or during the reset
reaches an output, because each of their words is written again by that
band before a later band reads it. The first band's columns follow its
coarse passes, so the lanes see many empty slots before its first pixel.
No pixel reaches the requantizer in the first eight slots after a reset.
Between the fine sums and the requantizer, the only state that a pixel
leaves in its lane is the interpolation window, and each lane loads its
window from the lane above as that lane loaded it for the same column. A
lane therefore never uses a window loaded before or during a reset, and
the carried errors are cleared by the empty slots before the first pixel.

``hresetn`` resets the fabric side: ``IRQ_STATUS``, ``IRQ_ENABLE``,
``hreadyout`` = 1, ``hresp`` = OKAY and ``irq`` = 0. It may fall at any time
and must stay low for at least five ``hclk`` periods. Its fall is
synchronized into ``hclk`` by two flip-flops, so the fabric registers reset
on the third or fourth ``hclk`` edge after the fall reaches the
synchronizer, up to 1 ns after the pin, while ``hreadyout``, ``hresp`` and
``irq`` show their reset values as soon as the pin is low. It rises on an
``hclk`` edge, which ends the reset at once, and must then stay high for at
least three ``hclk`` cycles. A shorter low pulse resets the fabric side in
full or not at all, possibly after it has risen, and then cuts an access
that started after the rise. A compute-side access is passed on only if
``hresetn`` is high at the ``hclk`` edge after the one at which its address
and write data are taken, so for a pulse of the minimum or longer no access
is performed with an address, direction or write data that the bus carried
at an edge at which ``hresetn`` was already low, whatever the master drives
from the fall. A pulse shorter than the minimum gives no such guarantee.
The compute side keeps streaming throughout.
Events that occur before ``hresetn`` rises are not recorded in
``IRQ_STATUS``, and events in the first 10 ns after it rises may not be.

Either reset is passed to the other side, which holds its end of the
register handshake idle until every request and acknowledge from before
the reset has drained. The outcome of a compute-side access is then as
follows. An access starts at the ``hclk`` edge that ends its address
phase. Times after ``rst_n`` count from the pin, and times after
``hresetn`` from the ``hclk`` edge that releases it. Fabric-side registers
are not affected by ``rst_n``. The bounds R and P depend on the grade and
are given below.

.. list-table::
   :header-rows: 1

   * - Compute-side access
     - Outcome
   * - In progress when ``rst_n`` falls
     - OKAY if the compute side performed it before the reset acted, with
       the data read then. Otherwise ERROR. An access that ends with ERROR
       has no effect, except that a gain write may have been written.
   * - Starts after ``rst_n`` falls and less than R after it rises
     - ERROR, no effect
   * - Starts R to P after ``rst_n`` rises
     - ERROR with no effect, or performed and OKAY
   * - Starts P or more after ``rst_n`` rises
     - Performed and OKAY
   * - In progress when ``hresetn`` falls, or starts while it is low
     - No response. The access is performed once or not at all, and a gain
       access that the compute side has begun is finished, possibly after
       ``hresetn`` has risen.
   * - Starts in the first ``hclk`` cycle after ``hresetn`` rises, or later
     - Performed and OKAY. If the first compute-side access after
       ``hresetn`` is a register access, it completes at most 20 ``hclk``
       cycles after ``hresetn`` rises, or with at most 10 wait states if
       that is later, unless it waits for the bank behind a gain access
       that ``hresetn`` cut.

R and P follow from cycles of both clocks. The compute side ends the hold
that refuses register accesses 13 to 15 ``clk`` periods after the rise of
``rst_n`` reaches its synchronizer, and the fabric side sees the end of the
hold on the second or third ``hclk`` edge after it arrives there. Each of
these two crossings takes up to the crossing bound, which is one ``clk``
period in each grade. An access is refused if its address phase ends on or
before that ``hclk`` edge, and performed if it ends later. With T the
``clk`` period and H the ``hclk`` period, the edge comes between 13 T + H
and 17 T + 3 H after ``rst_n`` rises, and the next edge one H later, so
R = 13 T + 2 H and P = 17 T + 3 H. With ``hclk`` at 2.0 ns, and R rounded
down and P rounded up to 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - R
     - P
   * - 1.0 GHz block
     - 1.0 ns
     - 17.0 ns
     - 23.0 ns
   * - 1.1 GHz grade
     - 0.909 ns
     - 15.8 ns
     - 21.5 ns

Output signature
----------------

The level ``bromo_pec-eco1`` adds a signature of the output stream, so
that the chip can compare each block's output of a test frame with the
signature that software computes from the same frame. Every other level
leaves both addresses below unmapped.

The signature is a 32-bit multiple-input signature register S on the
compute side. At every ``clk`` edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1 (an accepted beat), S takes the value::

   S = {S[30:0], 0} ^ (S[31] ? 0x04C11DB7 : 0) ^ m_axis_tdata

Every accepted beat counts, those of closing bands included. S changes at
no other edge, except by a clear or a compute reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Side
     - Description
   * - 0x0150
     - ``OUT_SIGNATURE_LO``
     - RW
     - 0
     - compute
     - Reads S[15:0]. A write of any value clears S to 0
   * - 0x0154
     - ``OUT_SIGNATURE_HI``
     - RO
     - 0
     - compute
     - Reads S[31:16]

``rst_n`` clears S, as it clears ``BAND_COUNT``, and no beat is accepted
while it acts. ``hresetn`` leaves S unchanged.

A compute-side access is performed at one ``clk`` edge. A read returns S
as it was before that edge: it includes every beat accepted at earlier
edges and not the beat accepted at that edge. A clear takes effect at its
edge before the beat accepted there is added, so a beat accepted at the
edge of a clear is the first beat of the new signature and S then equals
its ``m_axis_tdata``. Seen from the bus, a read that starts after beat
``k`` has been accepted and returns its data before beat ``m`` is accepted
returns S after one of the beats ``k`` to ``m - 1``; which of them is free.
A clear behaves in the same way. A write or read that a compute reset
refuses (see Resets) ends with ERROR and has no effect, so a refused write
does not clear S.

The two halves are read in two accesses, so they form one value only if
no beat is accepted between them. The chip clears S while the output
stream is idle, sends the test frame without a frame seam, waits for
``FRAME_DONE`` with no further band sent, and then reads
``OUT_SIGNATURE_LO`` and ``OUT_SIGNATURE_HI``. The expected value is S
folded from 0 over every output beat of the frame in order, those of its
closing band included.

Scan
----

With ``scan_en`` = 1 both clocks shift the chains at 10 ns. Chains 0 to 7
hold the ``clk`` registers, balanced to within 5% of each other, and chain
8 the ``hclk`` registers. Every clock gate passes the clock while
``scan_en`` is 1. The chains are inserted in layout; in the RTL
``scan_out`` is 0.

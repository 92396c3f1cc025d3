Liberty views against the routed block
======================================

``make check-liberty`` compares a one-instance wrapper of each Liberty view
with the routed block at every port group, at SS and FF and in both modes.
On the hand-off build of commit 0e4024a it failed 64 of 96 comparisons
against a 2 ps tolerance, every view reading better than the block at the
inputs by 3 to 51 ps. The routed block was not rebuilt for this run. The
views were rewritten at commit 7a1a94a and the check was run at commit
bba3722 on the same routed database and SPEF.

Single paths were compared with ``report_checks -format
full_clock_expanded`` at SS in the func mode, from ``s_axis_tuser[0]``,
``s_axis_tlast`` and ``m_axis_tready`` and to ``s_axis_tready`` and
``m_axis_tvalid``, on the block and on the wrapper. They showed three
faults, two in the wrapper and one in the views.

The block's port delays count from the clock pin of one register, and the
timer takes that register's late arrival for a launch at an input and its
early arrival for a capture at an output. The wrapper counted from the
underated mean arrival instead:

.. code-block:: text

   block    240.29  ^ u_stream_in.stage2_density_q[0]$_DFF_P_/CLK
            400.00  640.29 ^ input external delay
   wrapper  222.81  222.81   clock network delay (ideal)
            400.00  622.81 ^ input external delay

The wrapper also kept the constraints' derates, which the timer applied a
second time to the view's arcs (the clock-to-output arc of
``s_axis_tready`` read 415.49 ps against 395.7 ps in its table). Once both
were removed, the outputs read 5 to 21 ps better than the block, because
the model writer had written the clock-to-output arcs nominal while it
derated the setup and hold arcs. The view rule now applies the
constraints' early and late derates to those arcs. The wrapper takes the
register's early and late arrival from the integration notes as the source
latency of each virtual clock, and leaves the derates out.

Two differences can't be carried by a view. An output's slack in the block
includes the reconvergence credit of the clock path that its launching
register shares with the register named by the port delays (up to 24.6 ps
at SS), so the block's outputs are compared without it. The bound on
``rst_n`` ignores clock latency, so ``rst_n`` is left out, with a skip line
in the report. Two smaller changes came with it: the block's slack is now
taken with the parasitics read before the constraints, as sign-off reads
them, which moved the register named by the port delays and the block's
slacks by up to 20.3 ps, and the tolerance is 4 ps, rederived in the plan.

Worst slack in ps at SS, func mode, view against block (the block without
the reconvergence credit after the fix):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``s_axis`` in
     - +19.3
     - +2.6
     - +16.2
     - -1.6
   * - ``s_axis`` out
     - -10.0
     - -1.9
     - -6.6
     - +2.6
   * - ``m_axis`` in
     - +19.3
     - +2.6
     - +16.3
     - -1.6
   * - ``m_axis`` out
     - +8.3
     - -1.9
     - +11.5
     - +2.4
   * - ``ahb`` in
     - +5.9
     - +0.8
     - +5.3
     - -0.2
   * - ``ahb`` out
     - -0.8
     - -0.3
     - -0.1
     - +0.7
   * - scan in
     - +19.3
     - +2.6
     - +5.3
     - -1.6
   * - scan out
     - +8.2
     - -2.0
     - +11.4
     - +2.3
   * - resets in
     - +51.0 (``rst_n``)
     - +0.9 (``hresetn`` alone)
     - +5.3
     - -0.2

At FF every difference lies within 2.3 ps. The remaining differences on
``clk`` follow one pattern: the clock reaches the view's clock pin 2.3 ps
(early) to 3.0 ps (late) later than the block's, because the constraints'
driver sees the pin as a lumped capacitance. The inputs' setup and the
outputs' hold therefore read up to 2.6 ps better in the view than in the
block. The check ends with 112 pass and 0 FAIL, and ``make
check-liberty-fault`` still fails on its spoiled view, now also on an
output arc without its derate.

Not checked: the clock-tree arcs of the views (the insertion in the
integration notes) are written without derates, and nothing compares them
with the block's derated arrivals. The instance derate of 1.0 that the
integration notes suggest for the chip was not tried in a chip-level
session.

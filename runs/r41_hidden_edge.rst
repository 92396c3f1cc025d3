r41: the pin check's edge hidden in the handshake, every level built anew
=========================================================================

Register block of commit 7345df8 (with b2a6d53's pin check), crossing test
changes 4cf7d3c and d2a8588, ECO settings feaab05. Every level built from
it: the 1.0 GHz block, the 1.1 GHz grade and the compact derivative through
the whole flow at 8 threads, and ``bromo_pec-eco1`` by its functional ECO on
the new 1.0 GHz layout; the sign-off record runs one at a time.

First runs on b2a6d53
---------------------

The session first built every level from b2a6d53, in which the request
rises one ``hclk`` edge after the access is taken and only if ``hresetn``
is high there. The 1.0 GHz block's record run on 0d16120 passed (SIGNOFF
PASS, setup +76.1 ps, hold +8.2 ps, commit a2458b6). The grade's failed:

.. code-block:: text

   signoff run signoff/bromo_pec-1100.toml --record       (commit a2458b6)
   FAIL  bench        14 of 15 items passed
           fail run/test=kernel_writes: BENCH FAIL ... epoch 0 frame 0 uses 1 gains whose
           write timing is open
   ERROR mutants      with no mutant on, run test=kernel_writes ... does not pass
   FAIL  gatesim      20 of 22 items passed (kernel_writes, synth and final)
   SIGNOFF FAIL bromo_pec-1100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The locked bench leaves a gain's value open when the write ends after the
column that reads it enters and starts before its dose leaves. The extra
edge made every compute-side access end 2 ns later, and at 909 ps one gain
write of ``kernel_writes`` fell into that window; at 1.0 ns it did not. The
ECO stage also failed on that 1.0 GHz layout: the route left four M2
violations where a new signature flip-flop sat under the M2 wire of a
clock net that holds M7 wire (``_012930_``), which the stage keeps, against
the scan enable net ``net1261`` that it routes again. That layout was
replaced before the cause could be mended (see Not done).

Change
------

Commit 7345df8 keeps the pin check and hides its edge with two rules. An
access that follows an answered one is taken into the request registers
while the previous acknowledge is still high (``answered_q``, cleared by a
fabric reset), and its request rises at the first edge with the
acknowledge low, the pin having been high at the edge after the take
(``confirmed_q``). An OKAY ends the transfer in the cycle in which the
synchronized acknowledge is first high: ``ahb_hreadyout`` rises through a
gate from ``hclk`` registers, and ``hrdata_q`` and ``err_h_q`` copy the
held response in every cycle of the wait. Every access then ends at the
edge at which it ended in release 1.6. A first version copied the response
only while the request was up and so missed the error flag when a compute
reset's acknowledge rose at the edge at which the request did; the crossing
stress test failed it in 8 of 8 seeds (OKAY answers within the ``rst_n``
windows), and the copy in every cycle of the wait mended it.

Results of the RTL checks
-------------------------

.. code-block:: text

   make sim                          11 runs, 0 failed (1.0 ns and 0.909 ns; kernel_writes passes at 0.909 ns)
   make cdc-stress                   cdc: 8 passed, 0 failed; 3,923 falls between edges; falls with the
                                     write data changed in data-phase cycles 0 to 12; register accesses
                                     away from resets at most 11 wait states (13 allowed); first register
                                     access after hresetn at least 3 cycles inside its bound
   make cdc-stress-worst             cdc: 8 passed, 0 failed; at most 12 wait states
   make cdc-wdata-fault              fails the register block of 565757c in 8 of 8 seeds, as it must
   make cdc-hresetn-fault            fails the register block of edd7e8b, as it must
   make cdc-stress-fault             fails the register block of 5163020, as it must
   make cdc-wait-fault               FAIL: both mutants pass 8 of 8 seeds, at most 13 wait states
   make cdc-stress-lagging-master    cdc: 1 passed, 7 failed; 21 printed failures, all on pulses
                                     below the minimum
   make cdc-stress-short-data        cdc: 2 passed, 6 failed; 20 printed failures, all on pulses
                                     below the minimum
   make reset-window                 both grades PASS, measured 17.111/22.978 ns and 15.956/21.378 ns
   make sim-4state, requant-test, bench-checks, bench-checks-fault     pass, faults fail as they must
   signoff ... --only crossings,equiv (on the synthesized netlist)     both PASS

Sign-off
--------

.. code-block:: text

   signoff run signoff/bromo_pec.toml --record            (commit faa268f, sources of 7345df8)
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/bromo_pec-1100.toml --record       (commit 463d933)
   SIGNOFF PASS bromo_pec-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/bromo_pec-compact.toml --record    (commit ccec53b)
   SIGNOFF PASS bromo_pec-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   signoff run signoff/bromo_pec-eco1.toml --record       (commit cb288f1)
   OPEN  equiv        5 of 6 items passed
           error registers: 179 of 12303 registers' next states are undecided: u_coarse.product_1_q[10], ...
   PASS  frozen       13 of 13 items passed
   PASS  goals        (cells_added 404, cells_removed 14, cells_moved 0, nets_rerouted 916)
   SIGNOFF OPEN bromo_pec-eco1 (not signed off): 28 passed; open: equiv

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
     - Derivative
     - ECO 1
   * - Setup at SS (ps)
     - +87.9
     - +66.8
     - +57.4
     - +83.1
   * - Hold at FF and SS (ps)
     - +8.7, +18.7
     - +8.3, +18.0
     - +7.6, +22.4
     - +7.8, +18.8
   * - Worst diffusion loop (ps)
     - 102.0 (lane 7)
     - 80.4 (lane 1)
     - 66.4 (lane 3)
     - 102.2 (lanes 0 and 7)
   * - Placed cells, synthesized
     - 58,979, 54,600
     - 60,741, 56,181
     - 58,581, 54,221
     - 59,369, 54,619
   * - Hold buffers
     - 935
     - 970
     - 1,151
     - 935
   * - SLVT share
     - 7.6%
     - 15.1%
     - 2.0%
     - 7.5%
   * - Power, leakage (mW)
     - 86.6, 1.04
     - 95.5, 1.08
     - 86.4, 1.00
     - 87.0, 1.04
   * - Static drop VDD, VSS
     - 1.89%, 1.07%
     - 2.07%, 1.18%
     - 1.54%, 1.48%
     - 1.89%, 1.07%
   * - Port skew at SS (ps)
     - 14.4
     - 10.8
     - 18.2
     - 13.2
   * - Tree insertion after the tree stage, routed (ps)
     - 302.4, 278.8
     - 277.5, 255.4
     - 301.4, 266.5
     - 289.8, 281.9
   * - Spare reach, gate and flip-flop (um)
     - 18.0, 38.7
     - 18.0, 34.4
     - 18.2, 33.5
     - 18.0, 38.7

The project's own checks
------------------------

``make routed-checks fault-checks`` on each built level and ``make
eco1-routed-checks`` on the ECO level: every check passes and every fault
run fails as it must, except these, which fail:

- ``make clock-report`` on the 1.0 GHz block and the derivative: the
  compute tree's latest arrival after the tree stage is 302.4 and 301.4 ps,
  over the 300 ps target; routed it is 278.8 and 266.5 ps.
- ``make check-liberty`` on the 1.0 GHz block, the derivative and the ECO
  level, after ``make clock-tables`` wrote the new tables: 106 of 108
  comparisons within 6 ps, the input setup of ``s_axis`` at SS 7.1, 6.4
  and 7.8 ps later in the view. The grade passes 108 of 108 (5.6 ps at
  most). The check's fault run fails as it must on all four.

The ECO stage on the 1.0 GHz layout of 7345df8 routes with no violation
(404 cells added, 14 removed, none moved or resized, 948 nets routed again
or new; block hold at FF 10.0 -> 8.7 ps). The frozen check's except list
was written anew for the 14 removed gates (feaab05). ``make
eco1-equivalence`` proves the level's routed netlist equal to the patched
RTL (EQUIVALENT, exit 0, 35.7 minutes beside one other run); its fault run
was not run again. ``make eco1-differing`` fails: the comparison of the
two syntheses ends inconclusive (13,070 points undecided), once while two
other runs loaded the machine and again in 147 s beside the equivalence
proof alone, so the committed list was not checked against it.

Not done
--------

- Release runs (``--release``) of the three signed-off levels, a clean
  rebuild with hand-off in a fresh clone: not run, for want of time, so
  the layouts of 7345df8 are recorded and signed off but not a release.
- The ECO stage's failure on the layout of 0d16120 (a new cell under a kept
  clock net's M2 wire) was not mended; the stage routes on the layout of
  7345df8, and the same placement can fail on another layout.
- Mutant 104 (run r38's 102) was not run through the crossing stress test
  again.

CI
--

``.ci/run`` in a fresh clone of e1c1abd with an empty home folder, beside
the ECO level's record run: ``24 passed, 0 failed`` in 33.0 minutes
(1,980 s), over the 20-minute aim; the new step ``ci-cdc-worst`` passed.


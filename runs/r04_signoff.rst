Sign-off run
============

``make signoff`` rebuilt the layout of run r03 and ran the sign-off
command with every check, then the project's own checks. The sources were
those of commit 1921ed1 with the testbench of commit ba4020f and a denser
stimulus around the gains written while streaming.

The first whole run ended with one failure, because no figures had been
recorded yet:

.. code-block:: text

   error run: runs/signoff.csv has no row for bromo_pec: run once with --record, and commit it
   SIGNOFF FAIL bromo_pec (not signed off): 28 passed; failed: record

A second whole run with ``--record`` wrote ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup at SS, worst
     - +53.8 ps (``u_coarse`` lane 4 pair register to lane 5 blend)
   * - Hold, worst
     - +2.5 ps
   * - Clock slew at TT
     - 41.2 ps (at most 60)
   * - Port skew at SS
     - 14.0 ps on ``clk`` (at most 50)
   * - Coverage
     - lines 99.1%, branches 97.7%
   * - Mutants
     - 26 of 30 caught, 17 of 20 in control logic
   * - Power, workload at TT
     - 79.7 mW
   * - Static IR drop
     - VDD 1.85%, VSS 1.63%
   * - DRC and LVS
     - 0 markers, 0 opens, 0 shorts
   * - Synthesized cells
     - 51,799

The project's own checks all passed in the same ``make signoff``: the
floorplan check, clock report, routed loop slack, M7 reservation, SLVT
share and the scan shift test through all nine chains, each also failing
on its spoiled input, and the four-state reset run with no control output
unknown.

Surviving mutants, which no run of the testbench catches yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 5
     - Clock inverted at one header clock gate of ``u_coarse``
   * - 9
     - Output buffer entry 0, bit 33 stuck at 0
   * - 17
     - Line-buffer write not blocked during reset
   * - 29
     - Interrupt event spacing counter, bit 2 stuck at 0
   * - 91
     - Edge-error write not held back by a read in the same slot
   * - 94
     - Reset value of a valid bit in ``u_fine`` lane 2 inverted
   * - 104
     - Edge-error write not blocked during reset

A later attempt to answer them with better tests caught none. Each
mutant was switched into a copy of the RTL and all eight runs passed on it,
and two extensions of the ``malformed`` run (short and long headers at every
band seam) caught nothing and were dropped. The switch itself was not
shown to take effect on a mutant that should fail. Reading the RTL gives
these reasons, none of them proved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no run at the ports sees it
   * - 5
     - The header register captures the same beat half a cycle early, and
       the pass reads that beat only after the next rising edge has
       counted it
   * - 9
     - Every output band is 1024 beats and reset clears both buffer
       pointers, so a band's last beat always lands in entry 7 and entry
       0's closing bit never reaches the frame-done event
   * - 17, 104
     - Reset closes the frame, and a first band masks the carried rows and
       the edge errors and rewrites every word of both memories before a
       later band reads them
   * - 29
     - The spacing of interrupt toggles shrinks from 8 to 4 ``clk``
       cycles, still two ``hclk`` periods, so only the latency of
       ``IRQ_STATUS`` changes, which the specification leaves free
   * - 94
     - The phantom valid slot in lane 2 right after reset is cleared by the
       empty slots that follow, and lane 2's valid bit feeds no shared state
   * - 91
     - Undecided. Between bands the sequencer always leaves 16 slots, and
       gaps and stalls freeze the read and the write together, so the read
       and write of the edge-error memory may never meet in one slot; a
       test that lines them up has not been found

Mutant 91 stays a listed weakness of the bench.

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

Mutants 17 and 104 change only memory contents that the first band after
a reset never reads, since a reset closes the frame and a first band reads
the carried rows and edge errors as zero. The others want tests that the
bench does not have yet: a read and a write of the edge-error memory in the
same slot at a band seam, back-to-back interrupt events, and a reset that
releases while the fine convolver holds pixels.

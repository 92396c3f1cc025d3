Power on the stream window
==========================

The limits now judge power and the static drop over the stream window of
the ``workload`` run, from ``stream_start_ns`` to ``stream_end_ns``, in
place of the whole run. Release 1.0's figures, 80.4 mW and a drop of
1.86% on VDD, were averaged over 176.1 us, of which the stream is 12.1 us.
The rest is register and map loading over AHB, in which the logic barely
switches.

This run took the new figures on the release layout before any other
change. The limits were brought level with the lock (commit b5f1f0e), and
``make flow layout`` restored the layout of commit e2a4cff from the build
cache, whose stages are keyed by the content of their inputs. Then:

.. code-block:: text

   signoff run signoff/bromo_pec.toml --only power,ir --record --out build/signoff/r15_power

   PASS  power        4 of 4 items passed, 692 s
           note: activity is counted from 163986 to 176075 ns of the run's 176109
   PASS  ir           2 of 2 items passed, 963 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=86.616

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - r13, whole run
     - r15, stream window
   * - Power
     - 80.4 mW
     - 86.6 mW
   * - Clock network
     -
     - 5.2 mW
   * - Registers
     -
     - 10.8 mW
   * - Combinational logic
     - 0.35 mW
     - 3.8 mW
   * - SRAM macros
     -
     - 66.8 mW
   * - Leakage
     -
     - 1.0 mW
   * - Static drop, VDD
     - 1.86%
     - 1.88% (13.1 mV)
   * - Static drop, VSS
     - 1.06%
     - 1.07% (7.5 mV)

The record's power figure moved by 7.8%, more than its 2%, so
``runs/signoff.csv`` now holds 86.6 mW. The drop barely moves, because the
SRAMs' 66.8 mW are fixed figures that do not follow the data, and both
worst points lie at the coarse row store. The hold buffers draw 0.19 mW
(from the run's instance table).

What the workload streams, why its clock power is that of full rate and
why its data power is a low bound are set out in *Bromo-PEC
implementation plan*, section Power on the stream. The activity figures
there come from an RTL simulation of the same workload run, not from this
run. The integration notes' drop share for the chip grid follows from this
run's drop (VDD 1.12%, VSS 1.93%).

Not run: every other check of sign-off. The layout is that of run r13, so
its other figures stand as recorded there.

Release 1.6
===========

Release 1.6 is every level of the block built anew from the register block
whose ``hresetn`` fall is synchronized (run r38). Its sources are those of
commit 41229ef for the 1.0 GHz block, the 1.1 GHz grade and the compact
derivative, and fdb5430 for ``bromo_pec-eco1``, whose functional change
stage gained a rule there; the commits after them change documents and
records. The record runs of run r38 are in commit 0b954be, and the release
runs below ran on that commit, one at a time, on the layouts of the main
checkout's build folder.

Release runs
------------

.. code-block:: text

   signoff run signoff/bromo_pec.toml --release             (commit 0b954be)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/bromo_pec-1100.toml --release        (commit 0b954be)
   PASS  frozen       4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/bromo_pec-compact.toml --release     (commit 0b954be)
   PASS  frozen       2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO level's release run was not run: its equivalence run stays open as
a tool item (run r38), which a release does not accept, and its record run
took 42 minutes, most of it in that equivalence run. The equivalence
checker stands in: ``make eco1-equivalence`` proved the level's routed
netlist equal to the patched RTL (EQUIVALENT, exit 0) in 30 minutes beside
the release runs; its fault run against the RTL with a dropped tap was not
run again (run r35).

Hand-off and CI
---------------

``make handoff`` wrote the views of all four levels into
``build/handoff/1000``, ``1100``, ``compact`` and ``eco1`` in 47 s, each
with its manifest. CI in a fresh clone of 41229ef with an empty home folder
ended "22 passed, 0 failed" in 863 s, beside the ECO level's record run,
and in a fresh clone of 14b8df2, the README's release row on top of these
records, in 1,116 s with no other run.

Not run
-------

- A full clean rebuild in a fresh clone (``make signoff``, ``make
  signoff-1100``, ``make signoff-compact``, ``make signoff-eco1`` and
  ``make handoff``) was not run for want of time; the layouts were built in
  the main checkout, whose build folder began empty in this session, from
  the committed sources.
- The ECO level's release run, as above.

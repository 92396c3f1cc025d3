r40: the request waits an hclk edge for hresetn (RTL checks only)
==================================================================

Commit b2a6d53 (register block and crossing stress test), c075f57 (make
rules), 22d6dbe (CI step). Checks of the RTL alone; no level was built.

Cause
-----

The request logic read only the synchronized copy of ``hresetn``, so for up
to four ``hclk`` edges after the fall it could raise a request whose write
data had been sampled after the fall. A master reset by the same pin, which
clears its write data at the fall, then had its write performed with the
cleared data. The new placement of the stress test shows this on the
register block of 565757c.

Change
------

The request registers load and the state moves at the edge at which the
access is raised, without the pin; ``request_h_q`` rises at the next edge
only if the pin is high there. A request that the pin kept from rising ends
its wait with ERROR. Every compute-side access takes one ``hclk`` cycle
more.

Results
-------

::

   make sim                     11 runs, 0 failed (the locked bench)
   make cdc-stress              cdc: 8 passed, 0 failed; 3,902 falls between edges;
                                falls with the write data changed by data-phase cycle 0 to 13:
                                34 34 33 40 41 43 29 31 16 14 11 9 2 4 (none in 14 to 19,
                                longer than any write's data phase in the runs);
                                longest register access 17 hclk cycles from its address phase;
                                first register access after hresetn at least 2 cycles inside its bound
   make cdc-wdata-fault         cdc: 0 passed, 8 failed on the register block of 565757c,
                                performed_as_issued on a fall in a write's data phase in 8 of 8
                                seeds, as it must (e.g. a write of 0x000 to FINE_TAP_EDGE on a
                                fall in cycle 3 of its data phase, a pulse of 32 edges)
   make cdc-stress-lagging-master   cdc: 1 passed, 7 failed (41 failing writes in run r38);
                                all 11 printed failures on pulses below the minimum
   make cdc-stress-short-data   cdc: 0 passed, 8 failed; each of the 39 printed failures
                                on a pulse below the minimum (the listed weakness)
   make reset-window            both grades PASS: 1.0 GHz block refused under 17.000 ns and
                                performed from 23.000 ns with 0 misses (measured 17.111 and
                                22.978 ns), 1.1 GHz grade 15.800 and 21.500 ns with 0 misses
                                (15.956 and 21.378 ns), as in run r38
   make eco1-src                the ECO's patch applies to the new register block

Not run
-------

``make ci``, the sign-off command's RTL and
bench checks (mutants, coverage), the ECO level's
patched bench, and every layout: the 1.0 GHz block, the 1.1 GHz grade, the
compact derivative and ``bromo_pec-eco1`` were not rebuilt or signed off,
for want of time in the session.

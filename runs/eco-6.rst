ECO on route-9's frozen database (failed)
=========================================

``make eco-views`` and ``make eco-signoff`` in ``route-9``'s build, first with the ECO of 66c931b and then with that
of ec7fc69. Both ended without a valid ECO database.

* 66c931b: route-9's setup slack at ss is +0.371 ns, so the ECO's setup repair (margin 0.2 ns) had work for the
  first time. Its first move stopped the resizer: ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position.``
* ec7fc69 wrote the error to the log and went on. The ECO finished (685 counted changes, 1.00%; 0 banned cells;
  hold buffers 1.81%), but the stopped move had left ``wire4928.A`` undriven, and sign-off failed ``structure``
  (``SIGNOFF FAIL grouper-eco``: 27 passed; failed: structure; open: clocks, electrical; 263 slew pins at ss, port
  window 0.641 ns, one clock pin at 156 ps at tt). That database is not usable, and 3e829d8 takes the catch out
  again.

The cause to mend is the ECO's setup repair on frozen routes that do not reach every pin. It is open.

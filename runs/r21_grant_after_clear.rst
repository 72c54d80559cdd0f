Grant after a bin clear
=======================

The specification held a bank's grant at the end of cycle t when a clear was
pending or running in cycle t - 1. The bin path holds it when the clear is
pending or running in cycle t itself, because it registers the arbiter's busy
input from the clear state of the next cycle. The RTL therefore stops granting
one cycle earlier at the start of a clear and grants again one cycle earlier
at its end. The RTL was kept, and the specification, section Clear and
freeze, now gives its cycles.

A probe of the bin path's clear and bank signals, added to a local build of
the bench and not kept, printed this for the clear of test=bin_path that
meets traffic, before the case below was added::

   PROBE clear 5: start 17715 d 17721, first zero write 17723 last 17754 (d+33),
   last update write while busy 17720, first grant after at end of 17754 (d+33),
   first update read at end of 17757 (d+36)

The last update granted before the clear (at the end of cycle 17715) was
written two cycles before the first zero. The first update granted after it
was read three cycles after the last zero. The clears at an idle bin path
and after each core release showed the zeros at d + 2 to d + 33 and no grant
before d + 33.

The reference model counted an update written in the current cycle as
already written, so it started the clear one cycle before the RTL, and it
held the grants one cycle longer. With a grant in flight the two cancelled,
and at 3.2 GBd no queue filled, so the bench saw no difference. Both now
follow the specification. test=bin_path has a new case, a clear in the
16 GBd overload, where the records dropped while the grants are held depend
on the cycle in which they resume.

A first version compared the grants at the lanes' ports with the model in
every cycle. It passed, but sign-off's design check refused it::

   fail bench/inside: 16 places where the bench reaches inside the design

so the case reads only QUEUE_FULL, BINNED and the NEQ sums through the link.
Two scratch copies of the bench, not kept, had the model resume the grants
one cycle later (the old rule) or one cycle earlier (also in the last cycle
of the clear).

.. list-table::
   :header-rows: 1

   * - test=bin_path, clear in the overload
     - QUEUE_FULL after the case
     - Result
   * - RTL against the model
     - 860 read, 860 expected
     - BENCH PASS
   * - model resumes one cycle later
     - 860 read, 875 expected
     - BENCH FAIL, 4 errors, NEQ values and counters
   * - model resumes one cycle earlier
     - 860 read, 838 expected
     - BENCH FAIL, 4 errors, NEQ values and counters

The case fixes the resume cycle against the cycle of the last grant before
the clear, so an error of one cycle in the drain and one in the hold, in
opposite directions, would still pass it. A clear at an idle bin path cannot
be timed through the link, because the cycle in which the link starts it is
not fixed.

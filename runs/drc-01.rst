Dedicated DRC run
=================

``signoff run signoff/amur_acq.toml --only drc --out build/signoff/drc``
started at 06:38 on the routed GDS of the first sign-off's layout (nine
delay cells a step, commit 4883cf6), with the kit's extra rules, which the
configuration then still ran. For the first ten minutes nothing else ran
beside it; after that, layout runs of four threads and short checks shared
the machine's 15 cores, while each extra-rule part runs on one core.

The database check and the GDS export took 10 minutes, and the extra-rule
parts started at 06:48, four at a time. Each part's run time and result:

.. list-table::
   :header-rows: 1

   * - part
     - started
     - ended
     - minutes
     - markers
   * - extra 1
     - 06:48
     - 07:14
     - 26
     - 0
   * - extra 2
     - 06:48
     - 07:10
     - 22
     - 0
   * - extra 3
     - 07:10
     - 07:29
     - 19
     - 0
   * - extra 5
     - 07:15
     - 07:24
     - 9
     - 0
   * - wells
     - 07:24
     - 07:39
     - 15
     - 0
   * - front end (main rules)
     - 07:29
     - 07:42
     - 13
     - 0
   * - back end (main rules)
     - 07:39
     - 07:48
     - 9
     - 0
   * - extra 0
     - 06:48
     - not ended at 10:55
     - over 247
     - no verdict
   * - extra 4
     - 06:48
     - not ended at 10:55
     - over 247
     - no verdict

In the first sign-off the same two parts had run for about 70 minutes
beside the rest of the run when it was stopped.

Parts 0 and 4 had used over four hours of one core each when the session's
work was landed, and write no progress to their logs. Since they take far
longer than the rest of a whole sign-off, the configuration now sets ``decks.extra_rules = false``, as the sign-off command
does at a release of over 10,000 cells. The main rules and the well rules
then run on every GDS, and found no marker on the final GDS in the run of
record and the release run (signoff-02, release-01). The extra rules of parts 1, 2, 3 and 5 have run only
on the GDS named above, and parts 0 and 4 have no verdict on any GDS.

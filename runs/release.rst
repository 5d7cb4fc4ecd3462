Release 1.0
===========

Bidarka-TLK 1.0 is tag ``v1.0`` on commit 9532a5c. From a clean clone of that
tag, with the locked limits beside it and an empty ``HOME`` for CI, these
ran one after another on the build machine:

=========================================================  ==========  ================================
step                                                       time        verdict
=========================================================  ==========  ================================
``.ci/run`` (``make ci``)                                  3,994 s     pass
``make signoff``                                           2,221 s     see below; make exits 2
``make handoff``                                           1 s         33 views, nothing left to build
``signoff run signoff/tlk_linker.toml --release``          about 740   SIGNOFF PASS
                                                           s
``signoff run signoff/tlk_top.toml --release``             1,419 s     SIGNOFF FAIL
=========================================================  ==========  ================================

The clean rebuild gave the same layouts as the runs that the README quotes:
the top's final DEF has the same sha256 (f4dd9eba...) as layout R in the
working build, and all 33 hand-off views, GDS, SPEF and netlists included,
have the checksums recorded in run record *Hand-off views of layout R*.

``make signoff``
----------------

======================  ======  =============================================================
step                    result  summary line
======================  ======  =============================================================
tlk_linker              pass    SIGNOFF PASS tlk_linker: 30 passed
tlk_top                 FAIL    SIGNOFF FAIL tlk_top: 27 passed; failed: record; open:
                                antenna, clocks, electrical, goals
check-flat              pass    6 runs, 0 failed
check-hold-share        FAIL    tlk_top 3.28% of the cell area, limit under 2%
check-floorplan-final   pass    27 and 96 checks
sim-scan                pass    39 chains shift through their traced lengths
sim-fourstate           pass    RTL and gates
sim-bist-gates          pass    ``bist`` and ``bist_fault`` on the routed netlists
formal-mutants          pass    92, 93 and 107 proved
======================  ======  =============================================================

The top's ``record`` check compares the run with ``runs/signoff.csv`` as
committed, and at the tag that file still held layout J's figures: the
recorded sign-off run of layout R was committed after the tag (commit
699a648). Four figures differ beyond the check's bands::

    fail cell_area_um2: 5.8848e+05, recorded as 5.6228e+05 (within 1.12e+04)
    fail exceptions: 12, recorded as 11 (within 0.02)
    fail power_mw: 423.48, recorded as 413.18 (within 8.26)
    fail wire_length_um: 7.0289e+06, recorded as 6.7837e+06 (within 1.36e+05)

With the file of commit 699a648 these are R's own figures (588,479 um2, 12,
423.48 mW and 7,028,855 um), so the clean run reproduces them. Apart from
that check the top's verdict is the recorded one, SIGNOFF OPEN with the four
open items of ``signoff/pending``.

Release runs
------------

The two release runs ran side by side (1,419 s for both). At ``--release``
nothing may stand open, so the pending rows no longer turn a miss into
OPEN.

``tlk_linker`` gives SIGNOFF PASS at release: 30 checks pass, among them
``rebuilt`` (10 of 10 views), ``record`` (19 of 19 figures) and ``mutants``.
At release only the partition's own bench counts for mutants, so partition
26, which only the partition bench catches, is listed as a survivor there,
beside 93 and 100; the partition still passes the bar.

``tlk_top`` gives SIGNOFF FAIL at release, with 27 checks passing::

    SIGNOFF FAIL tlk_top (not signed off): 27 passed; failed: antenna, clocks,
    electrical, goals, record; not applicable: frozen, faults

antenna, clocks, electrical and goals are the four open items of
``signoff/pending`` with their figures unchanged (49 nets, 327 clock pins
at 245 ps, 893 slew and 146 capacitance misses, 7,362,232 um2), and record
fails as in ``make signoff`` above.

Differences from the README of the tag
--------------------------------------

* The README of the tag gives the top's static IR drop as 0.72% and 0.78%.
  Those came from a run that counted the partitions without power; the
  recorded run and the clean run both read 1.65% on VDD and 1.69% on VSS,
  and the README now says so.
* The integration notes of the tag still carried layout J's figures; they
  were brought to layout R after the tag.
* Every other figure of the README's table was reproduced by the clean
  runs.

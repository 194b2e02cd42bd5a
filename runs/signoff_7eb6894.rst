Release command on 7eb6894 (release 1.2)
========================================

Commit 7eb6894 holds the square derivative's flow variant and sign-off configuration of 995b82a,
the batched ``make signoff`` of 5fe6efe, and the records that followed; the design, flows,
constraints and sign-off configurations are those of 995b82a. The release command ran from a
clean clone of it with an empty build folder, alone on the machine except for one CI run
(``.ci/run``) on another clean clone in its first 21 minutes:

::

    make signoff SIGNOFF_FLAGS=--release

It started at 09:13:06 UTC and ended at 12:29:02 (11,756 s) with ``make signoff passed`` and
exit status 0.

Layouts
-------

- The 1.0 flow, the 1.1 ECO and the square's full layout were built again. Their DEFs (sha256)
  are those of the earlier runs: 1.0 592202729c259fc7..., 1.1 b0d19b91b5ad0cd8..., square
  a5abe3c39f95ea43ce8fd037b575b2404b620a05fa5fdffce58329e5fcf8b932 (the layout of
  ``signoff_square.rst``).
- ``make check-released``: ``CHECK released_layouts equal equal PASS``, both rebuilt DEFs equal
  to the released ones.
- The bump feed points of 1.0 and of the square were written again unchanged (16 bumps and 240
  feed points a rail for the square).

Sign-off runs
-------------

1.0 and 1.1 ran side by side at six jobs each from 09:31:59; 1.1 ended at 11:03 and 1.0 at
11:04. The square then ran alone at twelve jobs from 11:04:28 to 12:00:27. The last lines of each:

::

    PASS  sdc          41 of 41 items passed, 5303 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 235 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    PASS  sdc          41 of 41 items passed, 5482 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe_seq_exhausted: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  sdc          41 of 41 items passed, 3344 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS saki_efe_square: 29 passed; not applicable: frozen, lock, antenna, rebuilt, levels

The slack figures of the square's run are those of its record run: setup +27.1 ps (high, SS),
+288.9 ps (low, SS), hold +6.9 ps (FF); 1.0 +19.7 ps setup and +12.4 ps hold, 1.1 the same.

The lock check was not applicable in these runs: the clean clone stood in a folder where the
sign-off finds no locked limits to compare, and said so (``N/A lock there is no ... lock, so
nothing was compared``). The lock was compared on the same commit in the project's own checkout
instead, after the release command: ``signoff lock`` gave ``LOCK PASS`` (0 of 3 locked files
missing or changed), and ``signoff run signoff/NAME.toml --only lock`` gave ``PASS lock 2 of 2
items passed`` for each of the three configurations. Those are separate runs, not part of the
release command; a release run from a checkout that sits beside the locked limits would hold all
30 checks in one run, as the release runs of 1.0 and 1.1 did.

Own checks
----------

Every own check passed on all three layouts (``own checks passed`` three times):

================================  ======================  ======================  =========================
Check                             1.0                     1.1                     Square
================================  ======================  ======================  =========================
SLVT share                        9.20%                   9.18%                   6.58%
Outline (start, ratio, final)     47.97%, 1.5000, 54.23%  47.97%, 1.5000, 54.27%  48.03%, 1.0012, 54.14%
Skew / insertion, high SS         59.4 / 311.3 ps         59.4 / 311.3 ps         48.9 / 301.5 ps
Skew / insertion, low SS          59.2 / 327.4 ps         59.2 / 327.4 ps         48.7 / 318.9 ps
Four-state reset, scan shift      pass, pass              pass, pass              pass, pass
Idle power                        6.16%                   6.16%                   5.99%
Mode switch on the netlist        pass                    pass                    pass
================================  ======================  ======================  =========================

The square's IR at the worst bump shifts (``make square-check-ir-worst`` within ``make
signoff``): VDD 8.39 mV (1.199%) at 24.5 um north, VSS 8.10 mV (1.157%) at 2.5 um south; at the
sign-off position 7.57 mV and 8.08 mV. Power at the sign-off workload 115.17 mW, macros 77.47 mW.

Views
-----

``make views RELEASE=1.2`` in the same build folder, after the release command (14:15 to 14:18 UTC): 12 of 12 read-backs passed (``view ... PASS``
in each of the twelve check logs), exit status 0.

Memory
------

A logger read ``free`` once a minute. The peak was 32.9 GB used at 09:48, in the first batch with
two sign-off runs side by side; the machine has 47 GB.

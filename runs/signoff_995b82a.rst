Release command on 995b82a (release 1.2 candidate)
==================================================

Commit 995b82a holds the square derivative's flow variant, its sign-off configuration with the
record of ``runs/signoff_square.rst``, and the documents. The release command ran from a clean
clone of it with an empty build folder:

::

    make signoff SIGNOFF_FLAGS=--release

It started at 01:12 UTC and ended at 03:33 (8,444 s) with ``make signoff failed:
signoff-saki_efe_seq_exhausted signoff-saki_efe_square``. Both failures are the kernel's: the
three sign-off runs went side by side at five jobs each, each run's own process grew to about
8 GB, and with their jobs the machine's 47 GB ran out. The out-of-memory killer ended the 1.1 run
after 748 s, in its crossings check, and the square's run after 1,811 s, in its long timing
audits (``Killed``, exit status 137). Every check that those runs finished had passed.

What the command did pass:

- The 1.0 flow, the 1.1 ECO and the square's full layout, with the same DEFs as before: 1.0
  sha256 592202729c259fc7..., 1.1 b0d19b91b5ad0cd8..., square a5abe3c39f95ea43... (the layout of
  ``runs/signoff_square.rst``).
- ``make check-released``: both rebuilt DEFs equal the released ones.
- The bump feed points of 1.0 and of the square, written again unchanged.
- ``signoff run signoff/saki_efe.toml --release``: SIGNOFF PASS, 30 passed, the seven planted
  faults caught, record 26 of 26, in 5,676 s.
- The own checks on all three layouts: every check passed, with the figures of the earlier runs
  (1.0 and 1.1: SLVT 9.20% and 9.18%, skew and insertion 59.4 / 311.3 ps high and 59.2 /
  327.4 ps low at SS, idle 6.16%; square: SLVT 6.58%, outline 48.03% and 1.0012, 48.9 / 301.5 ps
  and 48.7 / 318.9 ps, idle 5.99%, IR at the worst bump shifts 8.39 mV VDD and 8.10 mV VSS within
  the block's 1.5%).
- ``make views RELEASE=1.2`` in the same build folder: 12 of 12 read-backs passed.

Runs again in the same build folder
-----------------------------------

The two killed sign-off runs were started again by hand in the same build folder, with
``--release`` and an output folder of their own (``build/signoff-rerun/``), at most two sign-off
runs at a time:

::

    signoff run signoff/saki_efe_seq_exhausted.toml -j 6 --release --out build/signoff-rerun/saki_efe_seq_exhausted
    signoff run signoff/saki_efe_square.toml -j 8 --release --out build/signoff-rerun/saki_efe_square

The 1.1 run started while the 1.0 and square runs of the release command were still going, and
passed in 5,362 s:

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS saki_efe_seq_exhausted: 30 passed; not applicable: antenna, rebuilt, levels, faults

The square's run started after the release command had ended, beside the end of the 1.1 run,
and passed in 4,559 s:

::

    PASS  sdc          41 of 41 items passed, 4559 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS saki_efe_square: 30 passed; not applicable: frozen, antenna, rebuilt, levels

So every sign-off configuration has passed with ``--release`` on the layouts that the release
command built from a clean clone of 995b82a, and every own check passed on them, but not in the
one command: two of the three sign-off runs had to be run again by hand.

The fix
-------

``make signoff`` now runs the sign-off in two batches (commit 5fe6efe): 1.0 and 1.1 side by
side at six jobs each, as in the release run of ab8eaf3, and then the square alone at twelve.
The release command has not yet been run in full with that change.

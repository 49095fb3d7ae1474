r10: release candidate, refused options
=======================================

``make signoff SIGNOFF_OPTIONS="--release --record"`` from a fresh clone of commit 5cd84f9, the first
commit to state release 1.0.

The flow rebuilt the layout, and its final DEF is byte for byte r09's (same SHA-256), so the pinned
thread count repeats the layout exactly. Every own check passed. The sign-off command stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so the figures must be recorded by a sign-off
run of their own. The times file also showed the ECO stage running again on each make call: with no miss,
the stage copied the routed database and the copy kept that database's date, older than the stage's
stamp. The stage now dates the copy, and the README gives the release procedure as
``make signoff SIGNOFF_OPTIONS=--release`` followed by a ``--record`` run on the same build. Both went
into a new release commit, 69b5812, which run r11 signs off.

A sign-off with ``--release`` alone on r10's build was started and stopped after five minutes, once the
new release commit was made.

Power breakdown of release 1.4
===============================

These tables were written by ``scripts/power_breakdown.py`` through
``make GRADE=1100 power-breakdown`` from sign-off's per-instance power of
release 1.4's layouts (tag ``v1.4``, commit 337c6ca): the partition's run that the release
recorded, and the top's run over it, both SIGNOFF PASS. They are generated
files, kept as the
reference that later breakdowns compare with (``BREAKDOWN_BEFORE``).

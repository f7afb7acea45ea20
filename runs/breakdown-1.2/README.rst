Power breakdown of release 1.2
==============================

These tables were written by ``scripts/power_breakdown.py`` through
``make GRADE=1100 power-breakdown`` from sign-off's per-instance power of
release 1.2's layouts (tag ``v1.2``): the partition's run that the release
recorded, and the top's run over it, both SIGNOFF PASS. They are generated
files, kept as the
reference that later breakdowns compare with (``BREAKDOWN_BEFORE``).

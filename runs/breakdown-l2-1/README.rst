Power breakdown of the derivative's first pass
==============================================

These tables were written by ``scripts/power_breakdown.py`` through
``make GRADE=l2 power-breakdown BREAKDOWN_BEFORE=runs/breakdown-1.4`` from
sign-off's per-instance power of the two-lane derivative's layouts in run
l2-1 (second pass, sign-off at commit 6c14c56, both levels SIGNOFF PASS). They are
generated files, kept as the reference that the derivative's later
breakdowns compare with.

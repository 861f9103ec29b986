=============================================
r20: gain round trip and acquisition, model
=============================================

Seed sets for the final judgement
=================================

The envelope sweep of release 1.1 is judged once, at the end, on 40 seed sets
that no earlier run and no trial of this run has read:
``model/check_envelope.py --seed S`` for S = 60000000 to 63900000 in steps of
100000. Every corner's own seed is S + 1000 (zone + 1) + corner, so these sets
share no corner seed with each other or with the sets read before.

Seed sets read before this run are 0 (the presets' own fit, r12), 100000 to
2200000 (r12 and r19) and 2300000 to 4000000 (r19's trials). Diagnosis and
trials in this run read only those sets and sets from 5000000 to 9900000.

=========================================
r28: envelope seed sets for release 1.2
=========================================

Release 1.2's model and RTL are judged once, at the end, on 40 seed sets that
no run and no trial has read: ``model/check_envelope.py --seed S`` for S =
83000000 to 86900000 in steps of 100000 (``ENVELOPE_SEEDS_1_2`` in the
envelope make file). The range was chosen above every range that the run
records and the envelope make file name (0, 100000 to 4000000, 5000000 to
9900000 and release 1.1's 60000000 to 63900000), with a start that no earlier
range shares. Every corner's own seed is S + 1000 (zone + 1) + corner, so
these sets share no corner seed with any set read before. When this record
was written, nothing had read them. Diagnosis and trials of release 1.2 read
only the sets named above as read before, and sets from 10000000 to 19900000.

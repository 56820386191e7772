Run 03: the reset synchronizer's bypass
=======================================

Run 02 failed the crossing check on ``reset/rst_n``. The netlist showed why:
the written bypass ``test_mode ? reset_n_in : second_stage`` had become one
OA222 (``(~test_mode | rst) & (test_mode | QN) & (rst | QN)``) merged with
the logic behind it. With ``test_mode`` at 0 the function no longer depends
on ``rst_n``, but the consensus term keeps ``rst_n`` in its structure, and
the check saw the raw reset reaching ``cov_ready``, the advance copies and
the calibration selects.

Two tries in a scratch synthesis decided the fix:

============================================== ===========================
Try                                            Bypass in the netlist
============================================== ===========================
the written mux, reset synchronizers under     OA222 with the consensus
``set_dont_touch``                             term
the same as an AND-OR expression               OA222 with the consensus
                                               term
an inverter and an AO22 instantiated in        INVx1 and AO22x1, as
``bpc_reset_sync``, under ``set_dont_touch``   written
============================================== ===========================

A layout of the third form, judged with ``--only crossings,structure``,
passed both: crossings 7 of 7, structure 6 of 6. The bench models of the two
cells are in ``tb/models/``. The one mutant that survives later sign-off runs
sits on the new AO22's inverted input (runs 04 and 05).

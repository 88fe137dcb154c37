Flags of two matrices under back-pressure
=========================================

The ``flags_overlap`` run holds ``wgt_tready`` low for 900 cycles at chosen beats while the next matrix, already loaded, completes and saturates late, in its weight product or its SINR. Its seven matrices come from ``model/gen_cases.py`` (``tests/cases/flags_overlap.hex`` is generated). Matrices 1, 3 and 4 saturate and 0, 2, 5 and 6 do not, so a flag that joins the wrong SINR beat shows as a mismatch of that beat.

=====  ======================================  ============================================
Hold   Held beat                               Late saturation behind it
=====  ======================================  ============================================
1      SINR beat of matrix 0, at the port      Matrix 1, weight product
2      Beat 12 of matrix 2                     Matrix 3, SINR
3      SINR beat of matrix 3                   Matrix 4, weight product
4      SINR beat of matrix 4 (saturated)       None, matrix 5 must stay clean
=====  ======================================  ============================================

Result on the current RTL
-------------------------

The first hold passes, and matrices 0 and 1 match with their own flags. The second hold fails at the beat after the one that was held:

::

   MISMATCH job 2 beat 13
     got      6dce07ee1abdeccce36e454dee80886e72916e00456e0cdf
     expected 3f8d4bbd55e4bf30fd3d88e83d36d44017d1bcd70040156c (loading 3d4ccd)
   BENCH FAIL flags_overlap at 4033000 ps, cycle 3429: wgt_ beat 13 of job 2 differs from the model

The value that came out is row 0 of matrix 3's W, as the case file holds it. Row 13 of matrix 2 is lost, which Biela-IRC interface forbids for any length of ``wgt_tready`` low. With the second hold moved to the SINR beat of matrix 2, all seven matrices match, flags included. The rule that fixes a matrix's flags at its hand-off therefore held in every case we made, and the fault lies in how rows are kept when the output waits before its SINR beat. The run was kept in as a miss until the RTL was fixed, as below.

=========================================  ==============================
Variant                                    Result
=========================================  ==============================
Second hold at beat 12 of matrix 2         Fails, beat 13 of matrix 2
Second hold at the SINR beat of matrix 2   Passes, 7 of 7 matrices
=========================================  ==============================

The run is beyond the sign-off bench's twelve, so ``scripts/bench_cells.sh`` runs it. With two cells it stops at step 10 of the first elimination until the timetable is fixed, so the lost row shows there only after that fix. Not checked: holds at beats 13 to 15, and the one-cell build with the hold at beat 12.

Fix
---

The weight output asks level 0 for a row only while its four-entry buffer has room, by a count of the rows asked for and not yet sent. That count left out the SINR beat, which takes an entry too. With ``wgt_tready`` held at beat 12, the buffer held rows 13 to 15 and the SINR beat, the count stood at three, and the next matrix's first row was asked for and written over row 13. The count now takes the SINR beat in and lets it out when the stream takes it.

=========================================  ==============================
RTL                                        ``flags_overlap``
=========================================  ==============================
Before the fix                             Fails, beat 13 of matrix 2
After the fix                              Passes, 7 of 7 matrices
=========================================  ==============================

The twelve runs of the bench still pass after the fix, and ``test=workload`` still measures 391.9 cycles per inversion.

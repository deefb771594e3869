Surviving mutants of release 2.1 and release 2.2's tests
========================================================

The mutants check of release 2.1 draws its mutants over the patched RTL in
``build/x4_eco1/source``. Its survivors are all in release 2.0's logic, and
release 2.2's bench answers them with the patch ``eco/spares/tb.patch``,
applied after release 2.1's patches. The RTL is unchanged, so the draw and
the numbers below stay the same.

=====  =======  ===============================  ==============================  ===========================
No.    Draw     Place                            Change                          Answer
=====  =======  ===============================  ==============================  ===========================
8      all      ``elastic_store.v`` line 57,     ``hit_a`` inverted in the       no port can show it
                slice 3, bank 2                  write row of the low macro
27     all      ``aligner_lock.v`` line 36,      bit 2 of LOCK_BAD inverted in   ``+test=errors``, turned
                slice 3                          ``bad_limit``                   sequences
90     control  ``aligner_pointer.v`` line 67,   ``verdict_expected`` stuck at   no port can show it
                slice 3                          1
92     control  ``elastic_store.v`` line 41,     ``write_b`` stuck at 1          no port can show it
                slice 2
111    control  ``slice_regs.v`` line 160,       ``select_lock`` stuck at 1 for  ``+test=errors``, turned
                slice 2                          LOCK_WINDOW                     sequences, and
                                                                                 ``+test=counters``
=====  =======  ===============================  ==============================  ===========================

Release 2.1's sign-off run left four survivors (8, 27, 92 and 111). No. 90
was not among them there, but three later mutants runs, one before this patch
and two after it, left its proof undecided, so it is listed as well.

The mutants check gave these figures before and after the patch:

=======  ===========================  ===========================
Draw     Release 2.1's bench          With ``eco/spares/tb.patch``
=======  ===========================  ===========================
all      28 of 30 caught (93.3 %)     29 of 30 caught (96.7 %)
control  17 of 20 caught (85 %)       18 of 20 caught (90 %)
=======  ===========================  ===========================

Both draws also had mutants proved equivalent and replaced (2 and 3).

Tests added
-----------

The errors run plays its case four times. The first sequence is release
2.1's, and the next three turn the streams by one, two and three channels, so
that slice ``c`` carries case channel ``(c + k) mod 4`` with the case's own
files and expected counters. Every slice then meets the flag errors, the
control header errors and the lock loss of channel 0, with LOCK_BAD 4. With
No. 27 slice 3 loses lock at its first illegal flag field (limit 0 instead of
4), and the counters and the stream differ from the case.

No. 111 loads LOCK_WINDOW from every write to slice 2. In the errors case the
write of HUNT_CFG after LOCK_CFG leaves a window of one block, so slice 2 no
longer loses lock on the four illegal fields of channel 0's stream, which it
carries in the sequence turned by two. The counters run also writes all ones
to CTRL, FILL, LOCK_CFG, HUNT_CFG, CM_CFG and OCC_LIMIT of every channel in
turn, and reads the other five at their reset values after each write. There
LOCK_CFG of slice 2 reads 0x0010_FF40 after the write to CTRL. The same reads
catch a select of any other field that is stuck at 1, on any slice.

Mutants that no port shows
--------------------------

No. 8
   In bank 2 the two candidates for the write row are equal whenever the bank
   is written. Word ``a`` falls in bank 2 when its bits 1:0 are 2, and word
   ``a + 1`` then has bits 1:0 of 3 and the same row. Word ``b`` falls in
   bank 2 when its bits 1:0 are 2, and word ``a = b - 1`` then has bits 1:0
   of 1 and the same row. The candidates differ only in a cycle in which
   neither word falls in bank 2.
   ``write_enable`` is then 0, the bank's write clock gate is closed and the
   macro sees no write edge, and the read-conflict compare needs
   ``write_enable`` too. The mutant changes only the idle ``waddr_in`` pin of
   the low macro.

No. 90
   ``verdict_expected`` is ``outstanding != 0``. A verdict (``vrd_valid``)
   comes exactly five cycles after the block read that it answers, and the
   pointer counts that read in ``outstanding`` until the verdict arrives.
   Block reads are at least four cycles apart, so the 2-bit count never
   wraps. A reset or store restart clears ``outstanding`` and the shifter's
   valid stages at the same edge, and the transcoder drops a verdict in the
   restart cycle. ``vrd_valid`` is therefore never 1 with ``outstanding`` at
   0, and a ``verdict_expected`` held at 1 changes neither the verdicts that
   the lock takes nor the count.

No. 92
   With ``write_b`` held at 1 the bank of word ``a + 1`` is written in every
   cycle with ``wr_mask_b``, which is 0 unless that word is really written,
   so the macro keeps its contents and only its write gate opens more often.
   ``fill_changed`` is 1 in every cycle, so the snapshot of the word being
   filled is loaded every cycle, with the copy as it stood before the edge,
   which is the value that the gated load holds. The read-conflict compare of
   that bank now sees a write, and would divert a read of the row of word
   ``a + 1`` to the snapshot. The aligner reads only words that the delayed
   write pointer has passed, so no word after ``a``, and the other word in
   that bank and row is ``a + 1 - 512``. A read there needs an occupancy of
   about 508 words, while the reader keeps up with the writer and lags by at
   most the fill of 63 cycles and one block. This is the three-channel
   block's No. 91 (release 1.0's No. 92) on slice 2, and only the power shows
   it.

For Nos. 90 and 92 a check was added to a scratch copy of the RTL.
It reported no ``vrd_valid`` with ``outstanding`` at 0 and no read of the row
of an unwritten word ``a + 1`` in any of the 12 runs. This is a simulation
check, not a proof, and the copy is not part of the project.

.. ===========================================================================
.. run21_grade_clean_clone.rst : the grade rebuilt in a clean clone
.. ===========================================================================

==================================================
Run 21: the grade rebuilt from a clean clone
==================================================

Run 21 asks whether run 20's database rebuilds from the committed files
alone. It cloned commit a48342e into an empty folder and ran ``make
grade-grt`` there at 7 threads, as ``make signoff`` runs it, then ``make
grade-finish`` for the detailed route. It is not a sign-off run: the ECO
stage, sign-off and the own checks did not run in the clone.

The flow's log gives each stage database's SHA-1 (first 20 hex digits).
Every stage through the filled, routed database equals run 20's, although
run 20 ran its stages in three separate commands and its synthesis read the
front end's patch before its assertion was rewritten.

=======================  ======================  ======================
Stage                    Run 20                  Run 21
=======================  ======================  ======================
1_synth                  de8bf804bd668e241f20    de8bf804bd668e241f20
2_1_floorplan            64b1d93e7a9ad5be0ec9    64b1d93e7a9ad5be0ec9
2_4_floorplan_pdn        b6ba55c9c072d78f0015    b6ba55c9c072d78f0015
3_1_place_gp_skip_io     1aabe79d36cfde8c8bc9    1aabe79d36cfde8c8bc9
3_2_place_iop            98940482bb53399c1a17    98940482bb53399c1a17
3_3_place_gp             442b383be8cf89804d64    442b383be8cf89804d64
3_4_place_resized        ebb0db2d4bef8f9e6233    ebb0db2d4bef8f9e6233
3_5_place_dp             123713476248f1fc89fc    123713476248f1fc89fc
4_1_cts                  6bfd23117cbfd98f39f8    6bfd23117cbfd98f39f8
5_1_grt                  d99df2abd3d63940a8ca    d99df2abd3d63940a8ca
5_2_route                8d07fc70eca85b9a0b88    8d07fc70eca85b9a0b88
6_1_fill                 0c8d7beea5c4bb9d620f    0c8d7beea5c4bb9d620f
=======================  ======================  ======================

The clone's global route took 7.2 minutes and the whole run to it 25
minutes, beside no other flow. Its detailed route took 51 minutes with a
peak of 24.3 GB, with the same violation count after every iteration as
run 20's (21,915, 2,797 and 1,884 after the first three). The ECO stage
and sign-off start from this database, so the clone would hand them run
20's input; they did not run in the clone.

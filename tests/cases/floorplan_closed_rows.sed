# Spoils a placed DEF of pd_analyzer_130sq in release 1.9's outline: the
# lower bank pair (banks 1 and 3) moves 20.16 um south with its placement
# blockages, which opens 20.08 um of rows between the halos of banks 2 and
# 1, closed in by the bank column on three sides, and the first placed
# standard cell moves into that gap.
s/^\(    - u_hist\.u_bank1\.u_macro RM_[^ ]* + FIXED ( 935520 \)975660 )/\1955500 )/
s/^\(    - u_hist\.u_bank3\.u_macro RM_[^ ]* + FIXED ( 935520 \)634200 )/\1614040 )/
s/^\(    - PLACEMENT + COMPONENT u_hist\.u_bank1\.u_macro RECT ( 925520 \)965660 ) ( 1720320 1177000 ) ;$/\1945500 ) ( 1720320 1156840 ) ;/
s/^\(    - PLACEMENT + COMPONENT u_hist\.u_bank3\.u_macro RECT ( 925520 \)624200 ) ( 1720320 835540 ) ;$/\1604040 ) ( 1720320 815380 ) ;/
0,/^\(    - [^ ]* sg13g2_[a-z0-9_]* + PLACED ( \)[0-9]* [0-9]* ) [NSEWF]* ;$/s//\11005840 1160000 ) N ;/

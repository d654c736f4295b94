# Spoils a placed DEF of pd_analyzer_130sq: the lower bank pair (banks 1 and
# 3) moves 20.16 um south with its placement blockages, which opens 20.08 um
# of rows between the halos of banks 2 and 1, closed in by the bank column
# on three sides, and the first placed standard cell moves into that gap.
s/^\(    - u_hist\.u_bank1\.u_macro RM_[^ ]* + FIXED ( 929760 \)971880 )/\1951720 )/
s/^\(    - u_hist\.u_bank3\.u_macro RM_[^ ]* + FIXED ( 929760 \)630420 )/\1610260 )/
s/^\(    - PLACEMENT + COMPONENT u_hist\.u_bank1\.u_macro RECT ( 919760 \)961880 ) ( 1714560 1173220 ) ;$/\1941720 ) ( 1714560 1153060 ) ;/
s/^\(    - PLACEMENT + COMPONENT u_hist\.u_bank3\.u_macro RECT ( 919760 \)620420 ) ( 1714560 831760 ) ;$/\1600260 ) ( 1714560 811600 ) ;/
0,/^\(    - [^ ]* sg13g2_[a-z0-9_]* + PLACED ( \)[0-9]* [0-9]* ) [NSEWF]* ;$/s//\11000080 1160000 ) N ;/

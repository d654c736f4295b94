# Spoils a placed DEF of pd_analyzer_130ar in the one-row gap between the
# halo of template 0 and the north core edge (y = 1447.29 to 1451.52 um).
# The first placed standard cell moves into row 380 there, and the
# template's placement blockage stops at its halo.
0,/^\(    - [^ ]* sg13g2_[a-z0-9_]* + PLACED ( \)[0-9]* [0-9]* ) [NSEWF]* ;$/s//\1100080 1447740 ) N ;/
s/^\(    - PLACEMENT + COMPONENT u_canceller\.u_template0\.u_macro RECT ( [0-9]* [0-9]* ) ( [0-9]* \)1451520 ) ;$/\11447290 ) ;/

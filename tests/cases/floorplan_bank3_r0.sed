# Turns histogram bank 3 from MX to R0 in a placed DEF of pd_analyzer
s/^\( *- u_hist\.u_bank3\.u_macro RM_[^ ]* + FIXED ( [0-9]* [0-9]* )\) FS /\1 N /

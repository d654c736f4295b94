# Bad input for the net comparison of a change in metal: a copy of the
# changed DEF in which _02999_, a net the plan does not touch, has its Metal2
# run between bit 0's tie pair moved one track east
s/^      NEW Metal2 ( 652320 791730 ) ( \* 798420 )$/      NEW Metal2 ( 652800 791730 ) ( * 798420 )/

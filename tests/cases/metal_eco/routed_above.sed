# eco_test_0 of the two-gate edit, routed up to Metal5
s/^\(    - eco_test_0 .*\) ;$/\1\n      + ROUTED Metal4 ( 1648320 1040340 ) Via4_YX\n      NEW Metal5 ( 1648320 1040340 ) ( 1656480 * ) ;/

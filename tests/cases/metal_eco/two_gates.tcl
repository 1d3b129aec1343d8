# Spare NAND of group r06c01 on two nearby flop input nets, driving the
# group's first spare inverter, so that only spare logic changes
set metal_connect {
  {spare_r06c01_nand2_1_0 A _08003_}
  {spare_r06c01_nand2_1_0 B _08034_}
  {spare_r06c01_nand2_1_0 Y eco_test_0}
  {spare_r06c01_inv_1_0 A eco_test_0}
}

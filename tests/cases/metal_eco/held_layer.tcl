# A load taken off a net whose wiring climbs to TopMetal1, onto a spare's
# output: the net loses a pin and would be routed again
set metal_connect {
  {spare_r06c01_nand2_1_1 Y eco_test_1}
  {_09592_ B eco_test_1}
}

# A spare input on a net whose wiring climbs to TopMetal1
set metal_connect {
  {spare_r06c01_nand2_1_1 A {_01153_}}
}

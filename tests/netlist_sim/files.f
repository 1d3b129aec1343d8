+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/hist_ref_pkg.sv
tests/netlist_sim/netlist_tb.sv

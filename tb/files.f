+define+FUNCTIONAL
+libext+.sv
-y rtl
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
rtl/hist_pkg.sv
tb/hist_pins.sv
tb/hist_ref_pkg.sv
tb/hist_env_pkg.sv
tb/hist_test_pkg.sv
tb/hist_tb.sv
tb/hist_view_probe.sv

tb/fils_csi_tb.sv
rtl/common/clock_buffer.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/regfile_64x64.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x64.sv
rtl/common/sync_cell.sv
rtl/partition/booth_rows.sv
rtl/partition/carry_save_reduce.sv
rtl/partition/covariance_store.sv
rtl/partition/csi_partition.sv
rtl/partition/float_unit.sv
rtl/partition/lanczos.sv
rtl/partition/mac_lane.sv
rtl/partition/partition_control.sv
rtl/partition/projection_control.sv
rtl/partition/sample_buffer.sv
rtl/partition/scalar_multiplier.sv
rtl/partition/tridiagonal_solve.sv
rtl/top/beam_broadcast.sv
rtl/top/beam_grid.sv
rtl/top/beam_select.sv
rtl/top/beam_station.sv
rtl/top/chest_ingress.sv
rtl/top/clock_reset.sv
rtl/top/engine_control.sv
rtl/top/fils_csi.sv
rtl/top/partition_link.sv
rtl/top/pll_control.sv
rtl/top/report_buffer.sv
rtl/top/report_quantize.sv
rtl/top/sample_station.sv
views/core_pll.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

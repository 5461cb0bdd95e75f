// RTL
rtl/tmu_pkg.sv
rtl/tmu_arbiter.sv
rtl/tmu_bank_sort.sv
rtl/tmu_bank_valid.sv
rtl/tmu_secded_decode.sv
rtl/tmu_bank_way.sv
rtl/tmu_secded_encode.sv
rtl/tmu_sram_256x128.sv
rtl/tmu_bank.sv
rtl/tmu_control.sv
rtl/tmu_hash.sv
rtl/tmu_ingress.sv
rtl/tmu_clock_gate.sv
rtl/tmu_sync.sv
rtl/tmu_record_fifo.sv
rtl/tmu_reset_sync.sv
rtl/tmu_result_buffer.sv
rtl/tmu_sram_64x28.sv
rtl/tmu_wild_handles.sv
rtl/tmu_wild_history.sv
rtl/tmu_wild_list.sv
rtl/tmu_wild_merge.sv
rtl/tmu_wild_quarters.sv
rtl/tmu_wild_records.sv
rtl/tmu_wild_removal.sv
rtl/tmu_wild_results.sv
rtl/tmu_wild.sv
rtl/tmu.sv
ip/fakeram_256x128.sv
ip/fakeram7_64x28.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
// reference model
model/tmu_model.sv
// testbench
tb/tmu_tb_pkg.sv
tb/tmu_tb.sv

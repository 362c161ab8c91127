rtl/nbc_clock_gate.sv
rtl/nbc_sync.sv
rtl/nbc_reset_sync.sv
rtl/nbc_sram_256x256.sv
rtl/nbc_sram_64x256.sv
rtl/nbc_apb_regs.sv
rtl/nbc_sample_slice.sv
rtl/nbc_frontend.sv
rtl/nbc_ctc_decoder.sv
rtl/nbc_mac_lane.sv
rtl/nbc_mac_array.sv
rtl/nbc_weight_store.sv
rtl/nbc_act_store.sv
rtl/nbc_requant.sv
rtl/nbc_squeeze.sv
rtl/nbc_sequencer.sv
rtl/nemours_bc.sv

rtl/sra_reset_sync.sv
rtl/sra_clkgate.sv
rtl/sra_sram.sv
rtl/sra_csr.sv
rtl/sra_axis_in.sv
rtl/sra_ctrl.sv
rtl/sra_strip_buf.sv
rtl/sra_bin.sv
rtl/sra_corr_lag.sv
rtl/sra_corr.sv
rtl/sra_div.sv
rtl/sra_peak.sv
rtl/sra_fit.sv
rtl/sra_rsmp_rom.sv
rtl/sra_rsmp_lane.sv
rtl/sra_rsmp.sv
rtl/sra_acc.sv
rtl/sra_psum_io.sv
rtl/sra.sv

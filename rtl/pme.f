rtl/pme_pkg.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/grid_ram.sv
rtl/wide_ram.sv
rtl/booth_product.sv
rtl/product_finish.sv
rtl/pipe_multiplier.sv
rtl/async_fifo.sv
rtl/net_rx.sv
rtl/pme_ctrl.sv
rtl/spline.sv
rtl/lane.sv
rtl/grid_bank.sv
rtl/grid_array.sv
rtl/kspace.sv
rtl/fft_link.sv
rtl/force_sum.sv
rtl/pme.sv

rtl/pipe_multiplier.sv
rtl/booth_product.sv
rtl/product_finish.sv
rtl/clock_gate.sv

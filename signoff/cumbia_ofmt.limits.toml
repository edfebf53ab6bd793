kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_64x256 = 2.5
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.0282]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.010, 0.0563]

[[timing.clock]]
name = ["clk_d4"]
modes = ["func"]
period_ns = 3.752
uncertainty_ns = [0.010, 0.1126]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.700]
output_ns = [0.0, 1.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[goal]]
figure = "bench_d2_pixels_per_kcycle"
min = 7470

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

# The requirements count 4.0 mW per 256x128, 2.5 mW per 256x64 or 64x256 and 1.5 mW per 64x64.
# Sign-off adds macro_mw to each instance's own Liberty power, and takes only additions above
# zero. With its clocks running, that Liberty gives about 3.0 mW for a 256x128 or 256x64 on
# clk_mem, 1.6 mW for the 64x256 on clk_d2 and 5.9 mW for a 64x64 with both clocks. The
# additions below bring the 256x128s and the 64x256 to at least the requirements' figure. The
# 256x64 and the 64x64s have none, since their Liberty power already exceeds it.
[power.macro_mw]
fakeram_256x128 = 1.0
fakeram7_64x256 = 1.0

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

# Outline at RTL freeze: 52% starting utilization at 1.5:1 gives a 243.0 x 162.0 um core
# and a 247.32 x 166.32 um die.
[[goal]]
figure = "die_area_um2"
max = 41135

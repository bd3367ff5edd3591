include = ["signoff/weaverbird-137.limits.toml", "signoff/common.toml"]
design = "design-137.json"

# 137.5 MHz grade; 7.2725 ns keeps div4_clk within its 29.091 ns
[vars]
core_period = "7.2725"

ctx.addClock("clk_core", 90)
ctx.addClock("clk_sdram", 133.333)

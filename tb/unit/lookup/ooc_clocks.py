# Out-of-context clock targets, a third above each clock
ctx.addClock("clock", 120)
ctx.addClock("sram_clock", 200)

# the clock pin of the first listed spare flop is taken off its tie cell and left open
name = min(name for name, entry in spares.items() if entry["master"].startswith("SDFH"))
block.findInst(name).findITerm("CLK").disconnect()
print(f"fault: {name}/CLK is off its tie cell")

# patched netlist = frozen netlist
# pass_short and the short flag of the first record stage hold the same value from the first pass start on,
# since each takes short_start at a start and keeps it otherwise; each synthesis kept one of the two
sequencer.pass_short = sequencer.record[0][29]

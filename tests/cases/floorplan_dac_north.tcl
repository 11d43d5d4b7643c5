# The settings move the DAC outputs to the north edge.
dict set pin_sides dac_valid north
dict set pin_sides dac_i north
dict set pin_sides dac_q north

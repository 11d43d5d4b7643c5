# One input of a spare XOR comes off its tie cell.
set xor [$spare_block findInst ${spare_prefix}0_xor]
[$xor findITerm A] disconnect

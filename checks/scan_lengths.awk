# Shift cycles of each chain from its definition file, as plusargs for the shift test.
# A rising-edge flop takes one cycle. A falling-edge flop takes one cycle unless it directly
# follows a rising-edge flop, whose bit it takes half a cycle later.
/^#/ { next }
/^chain/ { chain = $2; previous = ""; next }
{
    if ($3 == "rising") {
        cycles[chain]++
    } else if ($3 == "falling" && previous != "rising") {
        cycles[chain]++
    }
    previous = $3
}
END {
    for (chain = 0; chain < 16; chain++) {
        printf "+length%d=%d ", chain, cycles[chain]
    }
    printf "\n"
}

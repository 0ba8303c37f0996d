# Shift cycles of each chain from its definition file, as plusargs for the shift test.
# A rising-edge flop takes one cycle. A falling-edge flop takes its bit half a cycle after a rising-edge
# flop before it, so it adds no cycle there, unless a lockup latch follows it: that latch is clocked by
# the falling-edge flop's inverted clock and holds the old bit through the next rising edge.
/^#/ { next }
/^chain/ { chain = $2; count[chain] = 0; next }
{
    count[chain]++
    edge[chain, count[chain]] = $3
}
END {
    for (chain = 0; chain < 16; chain++) {
        cycles = 0
        for (position = 1; position <= count[chain]; position++) {
            kind = edge[chain, position]
            if (kind == "rising") {
                cycles++
            } else if (kind == "falling") {
                before = (position > 1) ? edge[chain, position - 1] : ""
                after = (position < count[chain]) ? edge[chain, position + 1] : ""
                if (before != "rising" || after == "lockup") {
                    cycles++
                }
            }
        }
        printf "+length%d=%d ", chain, cycles
    }
    printf "\n"
}

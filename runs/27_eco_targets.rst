=========================
Run 27: the ECO's targets
=========================

After run 26 the ECO's own targets went into ``signoff/btt_top_eco.toml``:
no released cell moved or resized, at most 200 removed and 2,000 added.
``signoff run signoff/btt_top_eco.toml -D release=build/release4/flow
--only lock,design,bench,size,placement,frozen,goals`` on run 26's ECO
layout judged them with the locked goals::

    PASS  frozen       7 of 7 items passed, 209 s
            note: placement: frozen.except allows 146 changes
            note: clock_tree: frozen.except allows 17 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PARTIAL btt_top_eco (not signed off): 7 passed; ...

The whole run with these targets in place is still to be made, as part of
``make signoff`` from a clean checkout. Two earlier tries of this partial
run left out the checks that measure the locked goals' figures
(``bench_fit_cycles``, ``die_area_um2``), and the goals check reported them
as errors; the frozen check passed both times.

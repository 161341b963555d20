from collections import Counter, defaultdict

# UNITS
# Instance-name prefixes after the DEF escapes are removed. u_engine.fir_mode is the
# datapath's copy of the sequencer's mode flop.
UNITS = [
    ("input interface", ("u_stream_in.",), "#e6194b"),
    ("sequencer", ("u_sequencer.", "u_engine.fir_mode"), "#f032e6"),
    ("AGU, crossbar", ("u_engine.u_agu.", "u_engine.u_crossbar."), "#f58231"),
    ("network", ("u_engine.u_network.",), "#911eb4"),
    ("lane 0", ("u_engine.gen_lane[0].",), "#4363d8"),
    ("lane 1", ("u_engine.gen_lane[1].",), "#42d4f4"),
    ("lane 2", ("u_engine.gen_lane[2].",), "#3cb44b"),
    ("lane 3", ("u_engine.gen_lane[3].",), "#bfef45"),
    ("lane 4", ("u_engine.gen_lane[4].",), "#aaffc3"),
    ("lane 5", ("u_engine.gen_lane[5].",), "#dcbeff"),
    ("twiddle, FFT control", ("u_engine.u_twiddle.", "u_engine.u_fft_control."), "#ffe119"),
    ("FIR control", ("u_engine.u_fir_control.",), "#9a6324"),
    ("output path, FIFO", ("u_stream_out.", "u_fifo."), "#469990"),
    ("SRAM wrappers", ("u_sram_",), "#000075"),
    ("clock gates, reset sync", ("u_cg_", "gen_cg_lane[", "u_rsync_"), "#808000"),
]
FLOW_ADDED = len(UNITS)
UNTRACED = len(UNITS) + 1
EXTRA = [("added by the flow", "#c4c4c4"), ("logic not traced", "#606060")]
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")


# TRACING
# Logic takes the unit of the nearest registers it feeds, by majority at equal depth,
# passing through the flow's buffers. Logic that feeds no register (output ports, for
# example) takes the unit of the registers that drive it. A tie goes to the unit listed first.
def trace(frontier, neighbours, unit, kind):
    traced = 0
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for other in neighbours(number):
                if unit[other] < 0 and kind[other] in ("logic", "flow"):
                    votes[other][unit[number]] += 1
        frontier = []
        for other, ballot in votes.items():
            unit[other] = min(ballot, key=lambda position: (-ballot[position], position))
            frontier.append(other)
            traced += kind[other] == "logic"
    return traced

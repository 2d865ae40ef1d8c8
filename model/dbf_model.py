#!/usr/bin/env python3
# ============================================================================
# dbf_model.py
# Bit-exact reference model of uaru_dbf
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

N_ELEMENTS = 16
N_BEAMS = 4
N_STREAMS = 2 * N_BEAMS

HB1_TAPS = {
    7:  (-69, 0, 581, 1024, 581, 0, -69),
    11: (14, 0, -105, 0, 603, 1024, 603, 0, -105, 0, 14),
    15: (-3, 0, 27, 0, -126, 0, 614, 1024, 614, 0, -126, 0, 27, 0, -3),
}
# N1 is chosen at the first synthesis as the size nearest the plan
N1 = 7

HB2_TAPS = (-5, 0, 35, 0, -139, 0, 621, 1024, 621, 0, -139, 0, 35, 0, -5)

SUM_BITS = 14
ROUND = 256
SHIFT = 9

OUTPUT_LATENCY = 31
CAPTURE_DEPTH = 256
CAPTURE_RESTART_WINDOW = 33

# Unspecified outputs around a phase-moving strobe
OLD_FRAME_MARGIN = 8
NEW_FRAME_MARGIN = 6
# Unspecified outputs after a phase-moving strobe, interface 4.4
MAX_UNSPECIFIED = {7: 12, 11: 13, 15: 14}

# History kept ahead of sample 0, a multiple of 4 so the frame stays at 0
PRE_EDGES = 128


# ----------------------------------------------------------------------------
# Sample arithmetic
# ----------------------------------------------------------------------------

def code_to_signed(code):
    code = np.asarray(code, dtype=np.int64) & 7
    return np.where(code >= 4, code - 8, code)


def decode(code):
    """Return the saturated value (-2..2) and the illegal-code flag."""
    signed = code_to_signed(code)
    return np.clip(signed, -2, 2), (signed > 2) | (signed < -2)


def code_err_flags(codes):
    _, illegal = decode(codes)
    flags = 0
    for element in np.nonzero(illegal.any(axis=0))[0]:
        flags |= 1 << int(element)
    return flags


def down_convert(x, phase):
    """Rail (0 I, 1 Q) and signed value v of a sample at LO phase 0..3."""
    phase = np.asarray(phase) & 3
    rail = phase & 1
    v = np.where(phase >= 2, -x, x)
    return rail, v


def beam_sums(x, phase, weights):
    """sI and sQ of every beam.

    x is (N, 16) saturated values, phase (N,) and weights (N, 4, 16, 2)
    holding (wI, wQ). Returns (N, 8) with stream 2b + rail.
    """
    rail, v = down_convert(x, phase[:, None])
    rail = rail[:, None, :]
    v = v[:, None, :]
    w_i = weights[..., 0]
    w_q = weights[..., 1]
    prod_i = np.where(rail == 0, v * w_i, -(v * w_q))
    prod_q = np.where(rail == 0, v * w_q, v * w_i)
    sums = np.empty((x.shape[0], N_STREAMS), dtype=np.int64)
    sums[:, 0::2] = prod_i.sum(axis=2)
    sums[:, 1::2] = prod_q.sum(axis=2)
    limit = 1 << (SUM_BITS - 1)
    if np.any(sums < -limit) or np.any(sums >= limit):
        raise ValueError("beam sum leaves 14 bits")
    return sums


def round_shift(acc):
    return (np.asarray(acc, dtype=np.int64) + ROUND) >> SHIFT


def saturate16(value):
    return np.clip(value, -(1 << 15), (1 << 15) - 1)


def check_y1(y1):
    if np.any(y1 < -(1 << 15)) or np.any(y1 >= (1 << 15)):
        raise ValueError("y1 leaves 16 bits")
    return y1


# ----------------------------------------------------------------------------
# Weight tables and strobes
# ----------------------------------------------------------------------------

def row_to_weights(data):
    """(16, 2) array of (wI, wQ) from a 256-bit row."""
    weights = np.zeros((N_ELEMENTS, 2), dtype=np.int64)
    for element in range(N_ELEMENTS):
        field = (data >> (16 * element)) & 0xFFFF
        weights[element, 0] = ((field & 0xFF) ^ 0x80) - 0x80
        weights[element, 1] = (((field >> 8) & 0xFF) ^ 0x80) - 0x80
    return weights


def weights_to_row(weights):
    data = 0
    for element in range(N_ELEMENTS):
        w_i = int(weights[element, 0]) & 0xFF
        w_q = int(weights[element, 1]) & 0xFF
        data |= (w_i | (w_q << 8)) << (16 * element)
    return data


def sample_weights(n_samples, strobes, rows):
    """Weights used by every sample, (n_samples, 4, 16, 2).

    strobes is a list of (sample_index, states) with states one row index per
    beam, rows maps (table, row) to a 256-bit integer. A sample is weighted
    with the rows of the latest strobe at or before it.
    """
    weights = np.zeros((n_samples, N_BEAMS, N_ELEMENTS, 2), dtype=np.int64)
    ordered = sorted(strobes)
    for i, (start, states) in enumerate(ordered):
        stop = ordered[i + 1][0] if i + 1 < len(ordered) else n_samples
        for beam in range(N_BEAMS):
            weights[start:stop, beam] = row_to_weights(rows[(beam, states[beam])])
    return weights


# ----------------------------------------------------------------------------
# Phase counter and divided clocks
# ----------------------------------------------------------------------------

class Counters:
    """Phase counter ph and target counter tg after every clk_bs edge.

    Rule "compare" advances ph at an edge only if ph equals tg before it.
    Rule "advance" also advances ph at the edge after every strobe, so that
    a strobe arriving during an earlier hold still holds for exactly p edges.
    """

    def __init__(self, first_edge, last_edge, strobe_edges, rule="compare"):
        self.first = first_edge
        count = last_edge - first_edge + 1
        self.ph = np.zeros(count, dtype=np.int64)
        self.tg = np.zeros(count, dtype=np.int64)
        strobe = np.zeros(count, dtype=bool)
        for edge in strobe_edges:
            strobe[edge - first_edge] = True
        self.ph[0] = first_edge & 3
        self.tg[0] = first_edge & 3
        for i in range(1, count):
            ph = self.ph[i - 1]
            tg = self.tg[i - 1]
            step = ph == tg or (rule == "advance" and strobe[i - 1])
            self.ph[i] = (ph + 1) & 3 if step else ph
            self.tg[i] = 1 if strobe[i - 1] else (tg + 1) & 3

    def phase(self, edge):
        return int(self.ph[edge - self.first])

    def target(self, edge):
        return int(self.tg[edge - self.first])

    def held(self, edge):
        return self.phase(edge) == self.phase(edge - 1)

    def clk_d2_edge(self, edge):
        return (self.phase(edge - 1), self.phase(edge)) in ((1, 2), (3, 0))

    def clk_d4_edge(self, edge):
        return (self.phase(edge - 1), self.phase(edge)) == (1, 2)

    def moves_phase(self, edge):
        """True unless the strobe finds the counters locked at phase 0."""
        return not (self.phase(edge) == 0 and self.target(edge) == 0)


# ----------------------------------------------------------------------------
# Cycle-level model
# ----------------------------------------------------------------------------

class Stimulus:
    """Element codes, weights and strobes of one run, sample 0 at edge 0."""

    def __init__(self, codes, strobes, rows, n1=N1):
        self.codes = np.asarray(codes, dtype=np.int64)
        self.n_samples = self.codes.shape[0]
        self.strobes = sorted((int(k), tuple(states)) for k, states in strobes)
        self.rows = rows
        self.n1 = n1
        self.x, self.illegal = decode(self.codes)
        self.weights = sample_weights(self.n_samples, self.strobes, rows)

    def strobe_edges(self):
        return [k for k, _ in self.strobes]


class Launch:
    """One beam_out value, its clk_d4 launch edge and its sample span."""

    def __init__(self, edge, value, lo, hi):
        self.edge = edge
        self.value = value
        self.lo = lo
        self.hi = hi


def _hb_accumulate(taps, history, index):
    # Pair j holds samples (2j, 2j+1). Tap k reads sample 2j+1-k, which is the
    # odd member of pair j-k/2 for even k and the even member of pair
    # j-(k-1)/2 for odd k.
    acc = np.zeros(N_STREAMS, dtype=np.int64)
    lo = None
    hi = None
    for k, coefficient in enumerate(taps):
        even, odd, span_even, span_odd = history[index - k // 2]
        value, span = (odd, span_odd) if k % 2 == 0 else (even, span_even)
        if coefficient:
            acc += coefficient * value
        lo = span[0] if lo is None else min(lo, span[0])
        hi = span[1] if hi is None else max(hi, span[1])
    return acc, (lo, hi)


def cycle_model(stim, rule="compare", tail_edges=96):
    """Run the clk_bs edges and return every beam_out launch in order."""
    first = -PRE_EDGES
    last = stim.n_samples + tail_edges
    counters = Counters(first, last, stim.strobe_edges(), rule)

    # Beam sums of every sample with the phase the counter gave it
    samples = np.arange(first, last + 1)
    inside = (samples >= 0) & (samples < stim.n_samples)
    x = np.zeros((len(samples), N_ELEMENTS), dtype=np.int64)
    x[inside] = stim.x
    weights = np.zeros((len(samples), N_BEAMS, N_ELEMENTS, 2), dtype=np.int64)
    weights[inside] = stim.weights
    sums = beam_sums(x, counters.ph, weights)

    def beam_sum(n):
        if n < first:
            return np.zeros(N_STREAMS, dtype=np.int64)
        return sums[n - first]

    h1 = HB1_TAPS[stim.n1]
    h2 = HB2_TAPS
    depth1 = (len(h1) + 1) // 2
    depth2 = (len(h2) + 1) // 2
    zero = np.zeros(N_STREAMS, dtype=np.int64)
    far = (-(1 << 40), -(1 << 40))

    # Registers, cleared to a far-past span so early outputs never match
    pair = (zero, zero, far, far)
    hb1_in = [pair] * (depth1 + 4)
    y1 = [(zero, far)] * 4
    hb1_pair = (zero, zero, far, far)
    hb2_in = [hb1_pair] * (depth2 + 4)
    y2 = [(zero, far)] * 4
    launches = []

    for edge in range(first + 1, last + 1):
        ph = counters.phase(edge)

        # HB1 input, y1 three clk_d2 edges later, pair register at ph 0
        if counters.clk_d2_edge(edge):
            hb1_in.append(pair)
            acc, span = _hb_accumulate(h1, hb1_in, len(hb1_in) - 4)
            before = y1[-2:]
            y1.append((check_y1(round_shift(acc)), span))
            if ph == 0:
                hb1_pair = (before[0][0], before[1][0], before[0][1], before[1][1])

        # HB2 input, y2 two clk_d4 edges later, beam_out one edge after that
        if counters.clk_d4_edge(edge):
            hb2_in.append(hb1_pair)
            value, span = y2[-1]
            launches.append(Launch(edge, value, span[0], span[1]))
            acc, span = _hb_accumulate(h2, hb2_in, len(hb2_in) - 3)
            y2.append((saturate16(round_shift(acc)), span))

        # Deserializer pair register at every edge after which ph is odd
        if ph & 1:
            pair = (beam_sum(edge - 9), beam_sum(edge - 8),
                    (edge - 9, edge - 9), (edge - 8, edge - 8))

    return counters, launches


# ----------------------------------------------------------------------------
# Frame-level model
# ----------------------------------------------------------------------------

def frame_outputs(stim, origin):
    """y2[r] of the frame with the given origin, as {r: (8,) array}.

    Every r whose 28+N1 samples lie between -PRE_EDGES and the last sample is
    returned. Samples before 0 are zero.
    """
    first = -PRE_EDGES
    samples = np.arange(first, stim.n_samples)
    inside = samples >= 0
    x = np.zeros((len(samples), N_ELEMENTS), dtype=np.int64)
    x[inside] = stim.x
    weights = np.zeros((len(samples), N_BEAMS, N_ELEMENTS, 2), dtype=np.int64)
    weights[inside] = stim.weights
    sums = beam_sums(x, (samples - origin) & 3, weights)

    h1 = np.array(HB1_TAPS[stim.n1], dtype=np.int64)
    h2 = np.array(HB2_TAPS, dtype=np.int64)

    # a1[m] = sum h1[k] s(origin + 2m + 1 - k) over whole windows
    m_first = -((first + len(h1) - 1 - origin - 1) // -2)
    m_last = (stim.n_samples - 1 - origin - 1) // 2
    ms = np.arange(m_first, m_last + 1)
    y1 = np.empty((len(ms), N_STREAMS), dtype=np.int64)
    for stream in range(N_STREAMS):
        full = np.convolve(sums[:, stream], h1)
        y1[:, stream] = round_shift(full[origin + 2 * ms + 1 - first])
    check_y1(y1)

    # a2[r] = sum h2[k] y1(2r + 1 - k) over whole windows
    r_first = -((m_first + len(h2) - 1 - 1) // -2)
    r_last = (m_last - 1) // 2
    rs = np.arange(r_first, r_last + 1)
    y2 = np.empty((len(rs), N_STREAMS), dtype=np.int64)
    for stream in range(N_STREAMS):
        full = np.convolve(y1[:, stream], h2)
        y2[:, stream] = saturate16(round_shift(full[2 * rs + 1 - m_first]))
    return {int(r): y2[i] for i, r in enumerate(rs)}


def newest_sample(origin, r):
    return origin + 4 * r + 3


def nominal_launch(origin, r):
    return newest_sample(origin, r) + OUTPUT_LATENCY


def span_length(n1):
    return 28 + n1


# ----------------------------------------------------------------------------
# Specified outputs after strobes
# ----------------------------------------------------------------------------

def classify(launch, moving):
    """Frame origin whose y2 this output must equal, or None if unspecified.

    moving lists the strobe edges that change the phase. Before the first
    one the frame origin is 0. An output is old-frame for a strobe k if all
    its samples are before k-8 and new-frame if all are at or after k+6.
    """
    origin = 0
    after = None
    for k in moving:
        if launch.lo >= k + NEW_FRAME_MARGIN:
            origin = k
            after = k
    for k in moving:
        if (after is None or k > after) and launch.hi >= k - OLD_FRAME_MARGIN:
            return None, after
    return origin, after


def check_cycle_against_frames(stim, counters, launches, report=print):
    """Compare every specified cycle-model output with the frame formula.

    Returns the (launch, origin, r) triples of the specified outputs, the
    mismatches, and the lengths of the runs of unspecified outputs.
    """
    moving = [k for k in stim.strobe_edges() if counters.moves_phase(k)]
    frames = {}
    checked = []
    errors = []
    runs = []
    run = 0
    previous = {}

    for launch in launches:
        if launch.hi < 0 or launch.hi >= stim.n_samples:
            continue
        origin, after = classify(launch, moving)
        if origin is None:
            run += 1
            continue
        if run:
            runs.append(run)
            run = 0

        if origin not in frames:
            frames[origin] = frame_outputs(stim, origin)
        offset = launch.hi - origin - 3
        r = offset // 4
        problems = []
        if offset % 4:
            problems.append("newest sample off the frame grid")
        if launch.hi - launch.lo + 1 != span_length(stim.n1):
            problems.append(f"span {launch.lo}..{launch.hi}")
        if r not in frames[origin]:
            problems.append("r outside the frame")
        elif np.any(frames[origin][r] != launch.value):
            problems.append(f"value {[int(v) for v in launch.value]} against "
                            f"{[int(v) for v in frames[origin][r]]}")
        start = after + 5 if after is not None else -PRE_EDGES + 1
        holds = sum(counters.held(e) for e in range(start, launch.edge + 1))
        if launch.edge != nominal_launch(origin, r) + holds:
            problems.append(f"launched at {launch.edge}, expected {nominal_launch(origin, r) + holds}")
        if origin in previous and previous[origin] + 1 != r:
            problems.append(f"y2[{r}] follows y2[{previous[origin]}]")
        previous[origin] = r

        if problems:
            errors.append((launch.edge, origin, r, problems))
            report(f"MISMATCH edge {launch.edge} frame {origin} y2[{r}]: {'; '.join(problems)}")
        checked.append((launch, origin, r))

    if run:
        runs.append(run)
    return checked, errors, runs


# ----------------------------------------------------------------------------
# Capture buffers and beam_valid
# ----------------------------------------------------------------------------

def capture_start(strobe_edges, arm_done_edge):
    """Edge of the strobe that starts a capture armed at arm_done_edge."""
    later = sorted(k for k in strobe_edges if k > arm_done_edge)
    if not later:
        return None
    start = later[0]
    for k in later[1:]:
        if k - start <= CAPTURE_RESTART_WINDOW:
            start = k
        else:
            break
    return start


def capture(launches, strobe_edges, arm_done_edge):
    """The 256 words of both capture buffers, or None if never started.

    Sample 0 is the output launched where y2[0] of the starting strobe's
    frame is launched, and samples 1 to 255 are the launches after it.
    """
    start = capture_start(strobe_edges, arm_done_edge)
    if start is None:
        return None
    first_edge = nominal_launch(start, 0)
    index = next((i for i, launch in enumerate(launches) if launch.edge == first_edge), None)
    if index is None or index + CAPTURE_DEPTH > len(launches):
        raise ValueError(f"no complete capture from edge {first_edge}")
    buffers = ([], [])
    for launch in launches[index:index + CAPTURE_DEPTH]:
        word = pack_beam_out(launch.value)
        buffers[0].append(word & ((1 << 64) - 1))
        buffers[1].append(word >> 64)
    return buffers


def capture_by_write(launches, start_edge):
    """The 256 words of both capture buffers after a start by register write.

    start_edge is the clk_d4 edge A on which the write is acted on. Sample i
    is the output launched on the clk_d4 edge A+1+i, and strobes never
    restart the count.
    """
    index = next((i for i, launch in enumerate(launches) if launch.edge == start_edge), None)
    if index is None:
        raise ValueError(f"edge {start_edge} is not a clk_d4 edge")
    first = index + 1
    if first + CAPTURE_DEPTH > len(launches):
        raise ValueError(f"no complete capture after edge {start_edge}")
    buffers = ([], [])
    for launch in launches[first:first + CAPTURE_DEPTH]:
        word = pack_beam_out(launch.value)
        buffers[0].append(word & ((1 << 64) - 1))
        buffers[1].append(word >> 64)
    return buffers


def first_valid_output(n1):
    """Index r of the first y2 whose samples all follow the frame origin."""
    return -(-(24 + n1) // 4)


def beam_valid_rise(origin, n1=N1):
    """Launch edge at which beam_valid first rises after rst_n."""
    return nominal_launch(origin, first_valid_output(n1))


def beam_valid(edge, origin, n1=N1):
    return edge >= beam_valid_rise(origin, n1)


# ----------------------------------------------------------------------------
# Port packing
# ----------------------------------------------------------------------------

def pack_beam_out(value):
    word = 0
    for stream in range(N_STREAMS):
        word |= (int(value[stream]) & 0xFFFF) << (16 * stream)
    return word


def pack_elem_in(codes):
    word = 0
    for element in range(N_ELEMENTS):
        word |= (int(codes[element]) & 7) << (3 * element)
    return word


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def main():
    rng = np.random.default_rng(7)
    n_samples = 1600
    codes = rng.integers(-2, 3, size=(n_samples, N_ELEMENTS)) & 7
    rows = {}
    for beam in range(N_BEAMS):
        for row in range(2):
            rows[(beam, row)] = weights_to_row(rng.integers(-128, 128, size=(N_ELEMENTS, 2)))
    strobes = [(0, (0, 0, 0, 0)), (101, (1, 0, 1, 0)), (202, (0, 1, 0, 1)),
               (303, (1, 1, 1, 1)), (400, (0, 0, 0, 0)), (452, (1, 0, 0, 1))]
    failed = 0
    for n1 in (7, 11, 15):
        stim = Stimulus(codes, strobes, rows, n1)
        counters, launches = cycle_model(stim)
        checked, errors, runs = check_cycle_against_frames(stim, counters, launches)
        print(f"N1={n1}: {len(checked)} outputs agree with the frame formula, "
              f"{len(errors)} disagree, unspecified runs {runs}")
        failed += len(errors)

        # Capture started by the aligned strobe at 452
        buffers = capture(launches, stim.strobe_edges(), 420)
        expected = frame_outputs(stim, 452)[0]
        if buffers[0][0] != pack_beam_out(expected) & ((1 << 64) - 1):
            print(f"N1={n1}: capture sample 0 differs from y2[0] of the strobe's frame")
            failed += 1

        # Start by write on the clk_d4 edge before y2[0] of the same frame
        # is launched, which records the same words
        started = capture_by_write(launches, nominal_launch(452, 0) - 4)
        if started != buffers:
            print(f"N1={n1}: capture started by write differs from the strobe's capture")
            failed += 1

    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())

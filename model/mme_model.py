from dataclasses import dataclass, field

import numpy as np

LANES = 8
CUS = 5
MAX_CAND = 5
COST_MAX = (1 << 24) - 1
BINS = (1, 2, 3, 4, 4)

JOB_BEATS = 30
RES_BEATS = 11
SOURCE_BEAT = 1
SPATIAL_BEAT = 17
COL_BEAT = 26

RING_WIDTH = 128
RING_HEIGHT = 64
WINDOW_LEFT = -48
WINDOW_RIGHT = 63
WINDOW_TOP = -24
WINDOW_BOTTOM = 39

FILTER = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}

HADAMARD = np.array([[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]], dtype=np.int64)

# cu geometry
CU_ORIGIN = ((0, 0), (0, 0), (8, 0), (0, 8), (8, 8))
CU_SIZE = (16, 8, 8, 8, 8)

# record positions, in beat order
SPATIAL_POSITIONS = ((-1, 15), (15, -1), (16, -1), (-1, 16), (-1, -1), (-1, 7), (7, -1), (8, -1), (-1, 8))
COL_POSITIONS = ((0, 0), (16, 0), (0, 16), (16, 16))
COL_C, COL_R, COL_B, COL_BR = range(4)
SPATIAL_NAMES = ("A1", "B1", "B0", "A0", "B2")

COMBINED_PAIRS = ((0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1),
                  (0, 3), (3, 0), (1, 3), (3, 1), (2, 3), (3, 2))


def neighbour_positions(ox, oy, size):
    return ((ox - 1, oy + size - 1), (ox + size - 1, oy - 1), (ox + size, oy - 1),
            (ox - 1, oy + size), (ox - 1, oy - 1))


def inside_region(x, y, region=16):
    return 0 <= x < region and 0 <= y < region


def coded_later(x, y, region=16):
    # the regions to the right and below follow the current one
    return (x >= region and y >= 0) or (y >= region and x >= 0)


def spatial_sources(cu):
    ox, oy = CU_ORIGIN[cu]
    return tuple(None if inside_region(x, y) or coded_later(x, y) else SPATIAL_POSITIONS.index((x, y))
                 for x, y in neighbour_positions(ox, oy, CU_SIZE[cu]))


def bottom_right_source(cu):
    ox, oy = CU_ORIGIN[cu]
    size = CU_SIZE[cu]
    # collocated motion is stored on a 16x16 grid
    return COL_POSITIONS.index(((ox + size) >> 4 << 4, (oy + size) >> 4 << 4))


CU_SPATIAL = tuple(spatial_sources(cu) for cu in range(CUS))
CU_BOTTOM_RIGHT = tuple(bottom_right_source(cu) for cu in range(CUS))


# bit fields

def put(value, low, width):
    return (int(value) & ((1 << width) - 1)) << low


def get(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def clip(low, high, value):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# motion

@dataclass(frozen=True)
class Motion:
    pred: tuple = (0, 0)
    ref: tuple = (0, 0)
    mv: tuple = ((0, 0), (0, 0))

    def __post_init__(self):
        # an unused list carries zeros, so equal motions have equal bits
        pred = tuple(int(p) for p in self.pred)
        ref = tuple(int(r) if p else 0 for p, r in zip(pred, self.ref))
        mv = tuple((int(v[0]), int(v[1])) if p else (0, 0) for p, v in zip(pred, self.mv))
        object.__setattr__(self, "pred", pred)
        object.__setattr__(self, "ref", ref)
        object.__setattr__(self, "mv", mv)

    @property
    def lists(self):
        return tuple(x for x in (0, 1) if self.pred[x])

    @property
    def bi(self):
        return self.pred == (1, 1)


def pack_motion(motion):
    return (put(motion.mv[0][0], 0, 16) | put(motion.mv[0][1], 16, 16)
            | put(motion.mv[1][0], 32, 16) | put(motion.mv[1][1], 48, 16)
            | put(motion.ref[0], 64, 2) | put(motion.ref[1], 66, 2)
            | put(motion.pred[0], 68, 1) | put(motion.pred[1], 69, 1))


@dataclass
class Record:
    avail: int = 0
    pred: tuple = (0, 0)
    ref: tuple = (0, 0)
    mv: tuple = ((0, 0), (0, 0))
    col_delta: tuple = (0, 0)

    @property
    def motion(self):
        return Motion(self.pred, self.ref, self.mv)

    @classmethod
    def of(cls, motion, col_delta=(0, 0)):
        return cls(1, motion.pred, motion.ref, motion.mv, col_delta)


def encode_record(record):
    return (put(record.avail, 0, 1)
            | put(record.mv[0][0], 1, 16) | put(record.mv[0][1], 17, 16)
            | put(record.mv[1][0], 33, 16) | put(record.mv[1][1], 49, 16)
            | put(record.ref[0], 65, 2) | put(record.ref[1], 67, 2)
            | put(record.pred[0], 69, 1) | put(record.pred[1], 70, 1)
            | put(record.col_delta[0], 71, 8) | put(record.col_delta[1], 79, 8))


def decode_record(word):
    return Record(
        avail=get(word, 0, 1),
        pred=(get(word, 69, 1), get(word, 70, 1)),
        ref=(get(word, 65, 2), get(word, 67, 2)),
        mv=((get(word, 1, 16, True), get(word, 17, 16, True)),
            (get(word, 33, 16, True), get(word, 49, 16, True))),
        col_delta=(get(word, 71, 8, True), get(word, 79, 8, True)))


# job packet

@dataclass
class Header:
    part: int = 0
    region_x: int = 0
    region_y: int = 0
    slice_b: int = 1
    tmvp: int = 1
    low_delay: int = 0
    col_from_l0: int = 0
    num_ref: tuple = (1, 1)
    cache_ref: tuple = (0, 0)
    lambda_: int = 0
    poc_delta: tuple = ((1, 2, 3, 4), (-1, -2, -3, -4))

    @property
    def origin(self):
        return 16 * self.region_x, 16 * self.region_y

    @property
    def lists(self):
        return (0, 1) if self.slice_b else (0,)


@dataclass
class Job:
    header: Header
    source: np.ndarray
    spatial: list = field(default_factory=lambda: [Record() for _ in range(9)])
    col: list = field(default_factory=lambda: [Record() for _ in range(4)])


def encode_header(header):
    word = (put(header.part, 0, 3) | put(header.region_x, 3, 9) | put(header.region_y, 12, 9)
            | put(header.slice_b, 21, 1) | put(header.tmvp, 22, 1)
            | put(header.low_delay, 23, 1) | put(header.col_from_l0, 24, 1)
            | put(header.num_ref[0] - 1, 25, 2) | put(header.num_ref[1] - 1, 27, 2)
            | put(header.cache_ref[0], 29, 2) | put(header.cache_ref[1], 31, 2)
            | put(header.lambda_, 33, 16))
    for i in range(4):
        word |= put(header.poc_delta[0][i], 49 + 8 * i, 8) | put(header.poc_delta[1][i], 81 + 8 * i, 8)
    return word


def decode_header(word):
    return Header(
        part=get(word, 0, 3), region_x=get(word, 3, 9), region_y=get(word, 12, 9),
        slice_b=get(word, 21, 1), tmvp=get(word, 22, 1),
        low_delay=get(word, 23, 1), col_from_l0=get(word, 24, 1),
        num_ref=(get(word, 25, 2) + 1, get(word, 27, 2) + 1),
        cache_ref=(get(word, 29, 2), get(word, 31, 2)),
        lambda_=get(word, 33, 16),
        poc_delta=(tuple(get(word, 49 + 8 * i, 8, True) for i in range(4)),
                   tuple(get(word, 81 + 8 * i, 8, True) for i in range(4))))


def encode_job(job):
    beats = [encode_header(job.header)]
    for row in job.source:
        beats.append(sum(int(p) << (8 * i) for i, p in enumerate(row)))
    beats += [encode_record(r) for r in job.spatial]
    beats += [encode_record(r) for r in job.col]
    assert len(beats) == JOB_BEATS
    return beats


def decode_job(beats):
    assert len(beats) == JOB_BEATS
    source = np.array([[get(beats[SOURCE_BEAT + r], 8 * i, 8) for i in range(16)] for r in range(16)],
                      dtype=np.int64)
    return Job(decode_header(beats[0]), source,
               [decode_record(w) for w in beats[SPATIAL_BEAT:SPATIAL_BEAT + 9]],
               [decode_record(w) for w in beats[COL_BEAT:COL_BEAT + 4]])


# merge lists

@dataclass(frozen=True)
class Candidate:
    motion: Motion
    kind: str


def spatial_candidates(job, cu):
    records = [None if i is None else job.spatial[i] for i in CU_SPATIAL[cu]]
    avail = [r is not None and bool(r.avail) for r in records]
    motion = [r.motion if ok else None for r, ok in zip(records, avail)]
    a1, b1, b0, a0, b2 = range(5)

    # flags after pruning: B2 is left out only when the four others all entered the list
    flag = [False] * 5
    flag[a1] = avail[a1]
    flag[b1] = avail[b1] and not (avail[a1] and motion[b1] == motion[a1])
    flag[b0] = avail[b0] and not (avail[b1] and motion[b0] == motion[b1])
    flag[a0] = avail[a0] and not (avail[a1] and motion[a0] == motion[a1])
    flag[b2] = (avail[b2] and not (avail[a1] and motion[b2] == motion[a1])
                and not (avail[b1] and motion[b2] == motion[b1])
                and flag[a0] + flag[a1] + flag[b0] + flag[b1] != 4)
    return [Candidate(motion[k], SPATIAL_NAMES[k]) for k in (a1, b1, b0, a0, b2) if flag[k]]


def scale_mv(mv, td, tb):
    if td == tb:
        return mv
    tx = divide_toward_zero(16384 + (abs(td) >> 1), td)
    scale = clip(-4096, 4095, (tb * tx + 32) >> 6)
    return tuple(clip(-32768, 32767, sign(scale * c) * ((abs(scale * c) + 127) >> 8)) for c in mv)


def temporal_candidate(job, cu):
    header = job.header
    record = None
    for index in (CU_BOTTOM_RIGHT[cu], COL_C):
        if job.col[index].avail:
            record = job.col[index]
            break
    if record is None:
        return None
    col = record.motion

    pred, mv = [0, 0], [(0, 0), (0, 0)]
    for x in header.lists:
        if col.pred == (1, 0):
            n = 0
        elif col.pred == (0, 1):
            n = 1
        elif col.pred == (1, 1):
            n = x if header.low_delay else header.col_from_l0
        else:
            continue
        pred[x] = 1
        mv[x] = scale_mv(col.mv[n], record.col_delta[n], header.poc_delta[x][0])
    if not any(pred):
        return None
    return Candidate(Motion(tuple(pred), (0, 0), tuple(mv)), "col")


def combined_candidates(job, candidates):
    header = job.header
    count = len(candidates)
    added = []
    if not header.slice_b or not 1 < count < MAX_CAND:
        return added
    for l0, l1 in COMBINED_PAIRS[:count * (count - 1)]:
        if count + len(added) == MAX_CAND:
            break
        first, second = candidates[l0].motion, candidates[l1].motion
        if not (first.pred[0] and second.pred[1]):
            continue
        if (header.poc_delta[0][first.ref[0]] != header.poc_delta[1][second.ref[1]]
                or first.mv[0] != second.mv[1]):
            motion = Motion((1, 1), (first.ref[0], second.ref[1]), (first.mv[0], second.mv[1]))
            added.append(Candidate(motion, "comb%d%d" % (l0, l1)))
    return added


def zero_candidates(job, count):
    header = job.header
    if header.slice_b:
        refs = min(header.num_ref)
    else:
        refs = header.num_ref[0]
    added = []
    for k in range(count):
        r = k if k < refs else 0
        if header.slice_b:
            motion = Motion((1, 1), (r, r), ((0, 0), (0, 0)))
        else:
            motion = Motion((1, 0), (r, 0), ((0, 0), (0, 0)))
        added.append(Candidate(motion, "zero"))
    return added


def merge_list(job, cu):
    candidates = spatial_candidates(job, cu)
    if job.header.tmvp and len(candidates) < MAX_CAND:
        temporal = temporal_candidate(job, cu)
        if temporal is not None:
            candidates.append(temporal)
    candidates += combined_candidates(job, candidates)
    candidates += zero_candidates(job, MAX_CAND - len(candidates))
    return candidates


def merge_lists(job):
    return [merge_list(job, cu) for cu in range(CUS)]


# distinct motions and the window test

def distinct_motions(lists):
    table = {}
    for cu, candidates in enumerate(lists):
        for index, candidate in enumerate(candidates):
            table.setdefault(candidate.motion, {}).setdefault(cu, index)
    return table


def cached(job, motion):
    # a motion without any list is outside the contract and is never read
    if not motion.lists:
        return False
    return all(motion.ref[x] == job.header.cache_ref[x] for x in motion.lists)


def window_pass(motion, cu):
    ox, oy = CU_ORIGIN[cu]
    size = CU_SIZE[cu]
    for x in motion.lists:
        ix, iy = motion.mv[x][0] >> 2, motion.mv[x][1] >> 2
        if not (ox + ix - 3 >= WINDOW_LEFT and ox + ix + size + 3 <= WINDOW_RIGHT
                and oy + iy - 3 >= WINDOW_TOP and oy + iy + size + 3 <= WINDOW_BOTTOM):
            return False
    return True


@dataclass
class Evaluation:
    motion: Motion
    cu: int
    uses: dict

    @property
    def size(self):
        return CU_SIZE[self.cu]


def plan_evaluations(job, lists):
    wide, narrow = [], []
    for motion, uses in distinct_motions(lists).items():
        if not cached(job, motion):
            continue
        if 0 in uses and window_pass(motion, 0):
            wide.append(Evaluation(motion, 0, dict(uses)))
            continue
        for cu in range(1, CUS):
            if cu in uses and window_pass(motion, cu):
                narrow.append(Evaluation(motion, cu, {cu: uses[cu]}))
    return wide + narrow


# prediction

def horizontal(block, fraction, width):
    return sum(tap * block[:, i:i + width] for i, tap in enumerate(FILTER[fraction]))


def vertical(block, fraction, height):
    return sum(tap * block[i:i + height, :] for i, tap in enumerate(FILTER[fraction]))


def intermediate(fetch, lst, x, y, size, mv):
    ix, iy = mv[0] >> 2, mv[1] >> 2
    fx, fy = mv[0] & 3, mv[1] & 3
    block = np.asarray(fetch(lst, x + ix - 3, y + iy - 3, size + 7, size + 7), dtype=np.int64)
    if fx == 0 and fy == 0:
        return block[3:3 + size, 3:3 + size] << 6
    if fy == 0:
        return horizontal(block[3:3 + size, :], fx, size)
    if fx == 0:
        return vertical(block[:, 3:3 + size], fy, size)
    return vertical(horizontal(block, fx, size), fy, size) >> 6


def predict(fetch, motion, x, y, size):
    samples = [intermediate(fetch, lst, x, y, size, motion.mv[lst]) for lst in motion.lists]
    if len(samples) == 1:
        return np.clip((samples[0] + 32) >> 6, 0, 255)
    return np.clip((samples[0] + samples[1] + 64) >> 7, 0, 255)


def satd(residual):
    size = residual.shape[0]
    blocks = residual.reshape(size // 4, 4, size // 4, 4).swapaxes(1, 2).reshape(-1, 4, 4)
    coefficients = HADAMARD @ blocks @ HADAMARD.T
    return int(((np.abs(coefficients).sum(axis=(1, 2)) + 1) >> 1).sum())


# job evaluation

@dataclass
class Best:
    index: int
    motion: Motion
    cost: int


@dataclass
class Outcome:
    lists: list
    evaluations: list
    costs: list
    best: list


def cu_area(cu, origin=(0, 0)):
    ox, oy = CU_ORIGIN[cu]
    size = CU_SIZE[cu]
    return slice(oy - origin[1], oy - origin[1] + size), slice(ox - origin[0], ox - origin[0] + size)


def run_job(job, fetch):
    lists = merge_lists(job)
    evaluations = plan_evaluations(job, lists)
    x0, y0 = job.header.origin
    source = np.asarray(job.source, dtype=np.int64)
    costs = [dict() for _ in range(CUS)]

    for evaluation in evaluations:
        ox, oy = CU_ORIGIN[evaluation.cu]
        prediction = predict(fetch, evaluation.motion, x0 + ox, y0 + oy, evaluation.size)
        for cu, index in evaluation.uses.items():
            rows, cols = cu_area(cu, (ox, oy))
            residual = source[cu_area(cu)] - prediction[rows, cols]
            costs[cu][index] = satd(residual) + job.header.lambda_ * BINS[index]

    best = []
    for cu in range(CUS):
        index, cost = 0, COST_MAX
        for candidate_index in sorted(costs[cu]):
            if costs[cu][candidate_index] < cost:
                index, cost = candidate_index, costs[cu][candidate_index]
        best.append(Best(index, lists[cu][index].motion, cost))
    return Outcome(lists, evaluations, costs, best)


# result packet

def encode_result(header, best):
    beats = [put(header.region_x, 0, 9) | put(header.region_y, 9, 9) | put(header.part, 18, 3)]
    for entry in best:
        motion = entry.motion
        beats.append(put(entry.cost, 0, 24) | put(entry.index, 24, 3)
                     | put(motion.pred[0], 27, 1) | put(motion.pred[1], 28, 1)
                     | put(motion.ref[0], 29, 2) | put(motion.ref[1], 31, 2))
        beats.append(put(motion.mv[0][0], 0, 16) | put(motion.mv[0][1], 16, 16)
                     | put(motion.mv[1][0], 32, 16) | put(motion.mv[1][1], 48, 16))
    assert len(beats) == RES_BEATS
    return beats


def decode_result(beats):
    assert len(beats) == RES_BEATS
    head = beats[0]
    best = []
    for cu in range(CUS):
        first, second = beats[1 + 2 * cu], beats[2 + 2 * cu]
        motion = Motion((get(first, 27, 1), get(first, 28, 1)),
                        (get(first, 29, 2), get(first, 31, 2)),
                        ((get(second, 0, 16, True), get(second, 16, 16, True)),
                         (get(second, 32, 16, True), get(second, 48, 16, True))))
        best.append(Best(get(first, 24, 3), motion, get(first, 0, 24)))
    return (get(head, 0, 9), get(head, 9, 9), get(head, 18, 3)), best


# fill beat at the top's port

FILL_WORD_BITS = 272


def encode_fill(part, lst, col, row, pixels, last=0):
    data = 0
    for half in (0, 1):
        for i in range(16):
            data |= int(pixels[half][i]) << (128 * half + 8 * i)
    return (data | put(row, 256, 5) | put(col, 261, 3) | put(lst, 264, 1)
            | put(part, 265, 3) | put(last, 268, 1))


def decode_fill(word):
    pixels = np.array([[get(word, 128 * half + 8 * i, 8) for i in range(16)] for half in (0, 1)])
    return dict(part=get(word, 265, 3), lst=get(word, 264, 1), col=get(word, 261, 3),
                row=get(word, 256, 5), last=get(word, 268, 1), pixels=pixels)


# cycle estimate

def evaluation_cycles(evaluation, lanes=LANES, uni_lanes=None):
    size = evaluation.size
    per_list = lanes // 2 if evaluation.motion.bi else (uni_lanes or lanes // 2)
    pixels = (size + 7) * size
    return (pixels + per_list - 1) // per_list


def job_cycles(evaluations, lanes=LANES):
    # uni-predicted evaluations on half the lanes, as planned, and on all of them
    half = sum(evaluation_cycles(e, lanes) for e in evaluations)
    full = sum(evaluation_cycles(e, lanes, lanes) for e in evaluations)
    return half, full


def evaluation_counts(evaluations):
    wide = sum(1 for e in evaluations if e.size == 16)
    narrow = len(evaluations) - wide
    wide_bi = sum(1 for e in evaluations if e.size == 16 and e.motion.bi)
    narrow_bi = sum(1 for e in evaluations if e.size == 8 and e.motion.bi)
    return wide, narrow, wide_bi, narrow_bi

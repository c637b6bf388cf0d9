import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mme_model as model  # noqa: E402

Motion = model.Motion
Record = model.Record


def uni0(mv, ref=0):
    return Motion((1, 0), (ref, 0), (mv, (0, 0)))


def uni1(mv, ref=0):
    return Motion((0, 1), (0, ref), ((0, 0), mv))


def bi(mv0, mv1, ref0=0, ref1=0):
    return Motion((1, 1), (ref0, ref1), (mv0, mv1))


def make_job(spatial=None, col=None, **header):
    fields = dict(part=0, region_x=4, region_y=4, slice_b=1, tmvp=0, low_delay=0, col_from_l0=0,
                  num_ref=(1, 1), cache_ref=(0, 0), lambda_=0, poc_delta=((4, 8, 12, 16), (-4, -8, -12, -16)))
    fields.update(header)
    job = model.Job(model.Header(**fields), np.zeros((16, 16), dtype=np.int64))
    for index, motion in (spatial or {}).items():
        job.spatial[index] = Record.of(motion)
    for index, record in (col or {}).items():
        job.col[index] = record
    return job


def ramp_fetch(lst, x, y, width, height):
    return np.tile(4 * (np.arange(x, x + width) + 10), (height, 1))


def texture_fetch(lst, x, y, width, height):
    rows = np.arange(y, y + height)[:, None]
    cols = np.arange(x, x + width)[None, :]
    return (rows * 37 + cols * 11 + lst * 50 + (rows * cols) % 7) % 256


# record positions

def test_record_positions():
    assert model.CU_SPATIAL == ((0, 1, 2, 3, 4), (5, 6, 7, 8, 4), (None, 1, 2, None, 6),
                                (0, None, None, 3, 5), (None,) * 5)
    assert model.CU_BOTTOM_RIGHT == (model.COL_BR, model.COL_C, model.COL_R, model.COL_B, model.COL_BR)


# interpolation

def test_filter_ramp():
    # pixel value 4 * (x + 10), one sample per region column
    expected = {0: 0, 1: 1, 2: 2, 3: 3}
    for fraction, offset in expected.items():
        prediction = model.predict(ramp_fetch, uni0((fraction, 0)), 0, 0, 8)
        assert (prediction == 4 * (np.arange(8) + 10) + offset).all(), fraction

    # vertical filtering of a horizontal ramp leaves it unchanged
    prediction = model.predict(ramp_fetch, uni0((0, 2)), 0, 0, 8)
    assert (prediction == 4 * (np.arange(8) + 10)).all()
    prediction = model.predict(ramp_fetch, uni0((2, 2)), 0, 0, 8)
    assert (prediction == 4 * (np.arange(8) + 10) + 2).all()

    # negative vector -5: two samples left, three quarters on
    prediction = model.predict(ramp_fetch, uni0((-5, 0)), 0, 0, 8)
    assert (prediction == 4 * (np.arange(8) + 10) - 5).all()

    # bi of quarter (64x+15) and three quarter (64x+49) phases
    prediction = model.predict(ramp_fetch, bi((1, 0), (3, 0)), 0, 0, 8)
    assert (prediction == 4 * (np.arange(8) + 10) + 2).all()


def test_filter_clip():
    def edge(lst, x, y, width, height):
        return np.where(np.arange(x, x + width) < 4, 0, 255)[None, :].repeat(height, 0)
    prediction = model.predict(edge, uni0((2, 0)), 0, 0, 8)
    assert prediction.min() == 0 and prediction.max() == 255
    # half-pel overshoot next to the step is clipped: 255 * 72 / 64 and -255 * 8 / 64
    assert prediction[0, 4] == 255 and prediction[0, 2] == 0


# satd

def test_hadamard_constant():
    assert model.satd(np.full((4, 4), 3)) == 24
    assert model.satd(np.full((4, 4), -5)) == 40
    assert model.satd(np.full((8, 8), 3)) == 96
    impulse = np.zeros((4, 4), dtype=np.int64)
    impulse[1, 2] = 1
    assert model.satd(impulse) == 8


# temporal scaling

def test_scaling():
    assert model.scale_mv((123, -7), 4, 4) == (123, -7)
    assert model.scale_mv((10, -10), 2, 1) == (5, -5)
    assert model.scale_mv((3, -3), 2, 1) == (1, -1)
    assert model.scale_mv((8, 3), -4, 4) == (-8, -3)
    assert model.scale_mv((100, -3), 3, 1) == (33, -1)
    assert model.scale_mv((30000, -30000), 1, 127) == (32767, -32768)
    # tx rounds toward zero: -3277, not -3278, gives -89 rather than -90
    assert model.scale_mv((64, -64), -5, 7) == (-89, 89)


def test_temporal():
    col = Record(1, (1, 1), (0, 0), ((40, 8), (-16, -4)), (2, -4))
    job = make_job(col={model.COL_BR: col}, tmvp=1, low_delay=0, col_from_l0=1)
    candidate = model.temporal_candidate(job, 0)
    # list 1 of the record (N = collocated_from_l0 = 1), td -4, tb 4 and -4
    assert candidate.motion == bi((16, 4), (-16, -4))

    job.header.low_delay = 1
    candidate = model.temporal_candidate(job, 0)
    # list X of the record: td 2 to tb 4 doubles, td -4 to tb -4 is kept
    assert candidate.motion == bi((80, 16), (-16, -4))

    job.header.slice_b = 0
    assert model.temporal_candidate(job, 0).motion == uni0((80, 16))

    # the 8x8 CU at (0,0) takes the centre; BR falls back to it when unavailable
    centre = Record(1, (0, 1), (0, 0), ((0, 0), (12, 12)), (0, 4))
    job = make_job(col={model.COL_BR: col, model.COL_C: centre}, tmvp=1)
    assert model.temporal_candidate(job, 1).motion == bi((12, 12), (-12, -12))
    job.col[model.COL_BR] = Record()
    assert model.temporal_candidate(job, 0).motion == bi((12, 12), (-12, -12))
    job.col[model.COL_C] = Record()
    assert model.temporal_candidate(job, 0) is None


# spatial pruning

def kinds(candidates):
    return [c.kind for c in candidates]


def test_pruning():
    m1, m2, m3 = uni0((4, 4)), uni0((8, 0)), bi((0, 4), (4, 0))

    # B1 equals A1; B0 equals B1, which was itself dropped; B2 then counts
    job = make_job({0: m1, 1: m1, 2: m1, 3: m2, 4: m3})
    assert kinds(model.spatial_candidates(job, 0)) == ["A1", "A0", "B2"]

    # four candidates: B2 is not considered
    job = make_job({0: m1, 1: m2, 2: m3, 3: bi((1, 1), (2, 2)), 4: uni1((5, 5))})
    assert kinds(model.spatial_candidates(job, 0)) == ["A1", "B1", "B0", "A0"]

    # A0 equal to A1 is dropped, so B2 is considered and dropped against B1
    job = make_job({0: m1, 1: m2, 2: m3, 3: m1, 4: m2})
    assert kinds(model.spatial_candidates(job, 0)) == ["A1", "B1", "B0"]

    # B0 is compared with B1 only, not with A1
    job = make_job({0: m1, 1: m2, 2: m1})
    assert kinds(model.spatial_candidates(job, 0)) == ["A1", "B1", "B0"]

    # CU 2 has no A1, so its B1 stays even when equal to the 16x16 A1
    job = make_job({0: m1, 1: m1})
    assert kinds(model.spatial_candidates(job, 2)) == ["B1"]
    assert model.spatial_candidates(job, 4) == []

    # fields of an unused list do not count
    job = make_job({0: m1})
    job.spatial[1] = Record(1, (1, 0), (0, 3), ((4, 4), (99, -99)))
    assert kinds(model.spatial_candidates(job, 0)) == ["A1"]


# combined and zero candidates

def test_combined():
    a, b = uni0((8, 4)), uni1((-8, -4))
    job = make_job({0: a, 1: b}, num_ref=(2, 2))
    candidates = model.merge_list(job, 0)
    assert kinds(candidates) == ["A1", "B1", "comb01", "zero", "zero"]
    assert candidates[2].motion == bi((8, 4), (-8, -4))

    # same picture and same vector on both lists: no pair
    job = make_job({0: a, 1: uni1((8, 4))}, poc_delta=((1, 2, 3, 4), (1, 2, 3, 4)))
    assert kinds(model.merge_list(job, 0)) == ["A1", "B1", "zero", "zero", "zero"]

    # three bi candidates: (0,1) and (1,0) fill the list
    c0, c1, c2 = bi((1, 0), (2, 0)), bi((3, 0), (4, 0)), bi((5, 0), (6, 0))
    job = make_job({0: c0, 1: c1, 2: c2})
    candidates = model.merge_list(job, 0)
    assert kinds(candidates) == ["A1", "B1", "B0", "comb01", "comb10"]
    assert candidates[3].motion == bi((1, 0), (4, 0))
    assert candidates[4].motion == bi((3, 0), (2, 0))

    # no pairs in a p slice
    job = make_job({0: uni0((8, 4)), 1: uni0((4, 8))}, slice_b=0)
    assert kinds(model.merge_list(job, 0)) == ["A1", "B1", "zero", "zero", "zero"]


def test_zero_candidates():
    job = make_job(slice_b=0, num_ref=(3, 4))
    assert [c.motion for c in model.merge_list(job, 4)] == [uni0((0, 0), r) for r in (0, 1, 2, 0, 0)]
    job = make_job(slice_b=1, num_ref=(3, 2))
    assert [c.motion for c in model.merge_list(job, 4)] == [bi((0, 0), (0, 0), r, r) for r in (0, 1, 0, 0, 0)]
    job = make_job(slice_b=1, num_ref=(4, 4))
    assert [c.motion.ref for c in model.merge_list(job, 4)] == [(0, 0), (1, 1), (2, 2), (3, 3), (0, 0)]


def test_distinct_lowest_index():
    m1, m2 = uni0((4, 4)), uni0((8, 8))
    job = make_job({0: m1, 5: m2, 6: m1})
    lists = model.merge_lists(job)
    table = model.distinct_motions(lists)
    assert table[m1] == {0: 0, 1: 1, 2: 0, 3: 0}
    # zero candidate (0,0) stands at several indices of CU 4
    assert table[bi((0, 0), (0, 0))][4] == 0


# cache and window rules

def test_cached_reference():
    job = make_job({0: uni0((-12, 4), ref=1), 1: uni0((4, 4))}, num_ref=(2, 2))
    evaluated = {e.motion for e in model.plan_evaluations(job, model.merge_lists(job))}
    assert uni0((-12, 4), ref=1) not in evaluated and uni0((4, 4)) in evaluated
    job.header.cache_ref = (1, 0)
    evaluated = {e.motion for e in model.plan_evaluations(job, model.merge_lists(job))}
    assert uni0((-12, 4), ref=1) in evaluated and uni0((4, 4)) not in evaluated


def test_window_edges():
    edges = [
        (0, (-180, 0), True), (0, (-181, 0), False), (0, (179, 0), True), (0, (180, 0), False),
        (0, (0, -84), True), (0, (0, -85), False), (0, (0, 83), True), (0, (0, 84), False),
        (2, (-212, 0), True), (2, (-213, 0), False), (2, (179, 0), True), (2, (180, 0), False),
        (1, (211, 0), True), (1, (212, 0), False), (3, (0, -116), True), (3, (0, -117), False),
        (3, (0, 83), True), (3, (0, 84), False), (1, (0, 115), True), (1, (0, 116), False),
    ]
    for cu, mv, passes in edges:
        assert model.window_pass(uni0(mv), cu) == passes, (cu, mv)
        assert model.window_pass(uni1(mv), cu) == passes, (cu, mv)
    # every list of a bi candidate must pass
    assert not model.window_pass(bi((0, 0), (-181, 0)), 0)


def test_shared_edge():
    motion = bi((-183, 6), (-30, -14))
    job = make_job({1: motion}, region_x=0, region_y=3, lambda_=7)
    lists = model.merge_lists(job)
    assert lists[0][0].motion == motion and lists[2][0].motion == motion
    plan = [e for e in model.plan_evaluations(job, lists) if e.motion == motion]
    assert [(e.cu, e.uses) for e in plan] == [(2, {2: 0})]

    job.source[0:8, 8:16] = model.predict(texture_fetch, motion, 8, 48, 8)
    outcome = model.run_job(job, texture_fetch)
    assert outcome.best[2].index == 0 and outcome.best[2].cost == 7
    assert outcome.costs[0].get(0) is None


def test_noread():
    job = make_job(num_ref=(2, 2), cache_ref=(0, 1), tmvp=0)
    outcome = model.run_job(job, texture_fetch)
    for candidates in outcome.lists:
        assert [c.motion.ref for c in candidates] == [(0, 0), (1, 1), (0, 0), (0, 0), (0, 0)]
    assert outcome.evaluations == []
    for best in outcome.best:
        assert (best.index, best.cost, best.motion) == (0, model.COST_MAX, bi((0, 0), (0, 0)))
    assert model.job_cycles(outcome.evaluations) == (0, 0)


def test_best_tie():
    # same picture on both lists: a list 0 and a list 1 vector predict alike
    job = make_job({0: uni0((5, 2)), 1: uni1((5, 2))}, poc_delta=((1, 2, 3, 4), (1, 2, 3, 4)))
    same_picture = lambda lst, x, y, w, h: texture_fetch(0, x, y, w, h)  # noqa: E731
    job.source = model.predict(same_picture, uni0((5, 2)), 64, 64, 16)
    outcome = model.run_job(job, same_picture)
    assert outcome.costs[0][0] == outcome.costs[0][1] == 0
    assert outcome.best[0].index == 0 and outcome.best[0].motion == uni0((5, 2))


def test_quarter_of_wide():
    # an 8x8 CU takes the quarter of a 16x16 prediction, which equals its own 8x8 prediction
    motion = bi((13, -7), (-22, 9))
    job = make_job({0: motion, 5: motion}, lambda_=3)
    job.source = texture_fetch(1, 64, 64, 16, 16) ^ 0x15
    outcome = model.run_job(job, texture_fetch)
    assert [e.cu for e in outcome.evaluations if e.motion == motion] == [0]
    quarter = model.predict(texture_fetch, motion, 64, 64, 8)
    assert outcome.costs[1][0] == model.satd(job.source[0:8, 0:8] - quarter) + 3


# packets

def test_packets():
    rng = np.random.default_rng(5)
    job = make_job({i: bi(tuple(rng.integers(-500, 500, 2)), tuple(rng.integers(-500, 500, 2)), 1, 2)
                    for i in range(9)}, lambda_=0xBEEF, region_x=300, region_y=17, part=5, num_ref=(3, 4))
    job.col[2] = Record(1, (0, 1), (0, 3), ((0, 0), (-1, 1)), (0, -128))
    job.source = rng.integers(0, 256, (16, 16))
    beats = model.encode_job(job)
    assert model.get(beats[0], 33, 16) == 0xBEEF and model.get(beats[0], 3, 9) == 300
    assert model.get(beats[28], 70, 1) == 1 and model.get(beats[28], 79, 8, True) == -128
    assert model.get(beats[1], 8, 8) == job.source[0, 1]
    decoded = model.decode_job(beats)
    assert decoded.header == job.header and (decoded.source == job.source).all()
    assert [r.motion for r in decoded.spatial] == [r.motion for r in job.spatial]
    assert model.encode_job(decoded) == beats
    assert model.get(beats[17], 1, 70) == model.pack_motion(job.spatial[0].motion)

    outcome = model.run_job(decoded, texture_fetch)
    result = model.encode_result(decoded.header, outcome.best)
    assert model.decode_result(result) == ((300, 17, 5), outcome.best)
    assert result[0] == 300 | 17 << 9 | 5 << 18


# cycle estimate

def test_cycles():
    wide = model.Evaluation(bi((0, 0), (0, 0)), 0, {0: 0})
    narrow = model.Evaluation(bi((0, 0), (0, 0)), 1, {1: 0})
    for lanes in range(4, 13, 2):
        half, full = model.job_cycles([wide] * 5 + [narrow] * 12, lanes)
        assert half == full
        assert abs(half - 6560 / lanes) < 17, lanes
    assert model.job_cycles([wide] * 5 + [narrow] * 12, 8) == (820, 820)
    assert model.job_cycles([model.Evaluation(uni0((0, 0)), 0, {0: 0})], 8) == (92, 46)


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_") and callable(f)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

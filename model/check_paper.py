import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mme_model as model  # noqa: E402

LCU = 64
PU = 4

# Dai et al., "Reconfigurable Hardware-Friendly CU-Group Based Merge/Skip Mode
# for High Efficient Video Coding", MMSP 2013, section IV, table III, scheme H0082:
# merge region size -> (MV accesses, reference accesses, interpolations per LCU)
PAPER_H0082 = {
    64: (290, 384, 384),
    32: (83, 128, 512),
    16: (27, 48, 768),
    8: (11, 20, 1280),
}


def outside_neighbours(px, py, size, region):
    # H0082: a neighbour inside the merge region is unavailable
    found = []
    for x, y in model.neighbour_positions(px, py, size):
        if model.inside_region(x, y, region) or model.coded_later(x, y, region):
            continue
        # below-left of a whole LCU lies in the next CTU row
        if region == LCU and x < 0 and y >= region:
            continue
        found.append((x, y))
    return found


def region_counts(region):
    units = [(px, py) for py in range(0, region, PU) for px in range(0, region, PU)]
    blocks = set()
    reads = set()
    for px, py in units:
        neighbours = outside_neighbours(px, py, PU, region)
        blocks.update((x // PU, y // PU) for x, y in neighbours)

        # five candidates a list: the unit's own temporal one and four others
        reads.add(("temporal", px, py))
        if neighbours:
            reads.update(("boundary", px, py, k) for k in range(4))
        else:
            # a unit with no outside neighbour fills its list with zero candidates, alike for all such units
            reads.update(("zero", k) for k in range(4))

    mv_accesses = len(blocks) + len(units)
    reference_accesses = len(reads)
    per_lcu = reference_accesses * (LCU // region) ** 2
    return mv_accesses, reference_accesses, per_lcu, len(blocks), len(units)


def design_counts():
    spatial = set()
    collocated = set()
    for cu in range(model.CUS):
        ox, oy = model.CU_ORIGIN[cu]
        size = model.CU_SIZE[cu]
        for x, y in model.neighbour_positions(ox, oy, size):
            if not (model.inside_region(x, y) or model.coded_later(x, y)):
                spatial.add((x, y))
        # bottom-right and centre on the 16x16 grid of the collocated motion
        for x, y in ((ox + size, oy + size), (ox + size // 2, oy + size // 2)):
            collocated.add((x >> 4 << 4, y >> 4 << 4))
    return len(spatial), len(collocated), model.CUS * model.MAX_CAND


def main():
    failed = False
    print("%-8s %-14s %-10s %-14s %s" % ("region", "MV accesses", "reference", "per LCU", "table III"))
    for region in sorted(PAPER_H0082, reverse=True):
        mv, reference, per_lcu, blocks, units = region_counts(region)
        paper = PAPER_H0082[region]
        verdict = "ok" if (mv, reference, per_lcu) == paper else "MISMATCH"
        failed |= verdict != "ok"
        print("%-8s %-14s %-10d %-14d %-14s %s"
              % ("%dx%d" % (region, region), "%d = %d + %d" % (mv, blocks, units), reference, per_lcu,
                 "%d, %d, %d" % paper, verdict))

    spatial, collocated, candidates = design_counts()
    print("this design at 16x16: %d spatial and %d collocated records, %d candidates" % (spatial, collocated, candidates))
    if (spatial, collocated, candidates) != (len(model.SPATIAL_POSITIONS), len(model.COL_POSITIONS), 25):
        print("MISMATCH with the job packet")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Beam selection

def totals(results):
    """results: one list of (index, pol0, pol1) per partition, all in beam order."""
    by_beam = {}
    for partition in results:
        for index, pol0, pol1 in partition:
            by_beam[index] = by_beam.get(index, 0) + pol0 + pol1
    return by_beam


def strongest_four(group_totals):
    """group_totals: list of (index, total) in index order; returns the four kept."""
    ranked = sorted(group_totals, key=lambda item: (-item[1], item[0]))
    return ranked[:4]


def select(results, groups):
    """Returns dict(group, beams, score) for the selection."""
    by_beam = totals(results)
    best = None
    for group in range(groups):
        members = [(index, by_beam[index]) for index in range(16 * group, 16 * group + 16)]
        kept = strongest_four(members)
        score = sum(total for _, total in kept)
        if best is None or score > best["score"]:
            best = dict(group=group, beams=[index for index, _ in kept], score=score)
    return best

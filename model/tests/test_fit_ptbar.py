import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tools'))

from fit_tracks import accepted, committed_scan, digest, scan, settings  # noqa: E402
from ocote_model import circle_fit  # noqa: E402
from ocote_model.float_fit import fit_circle_float  # noqa: E402

BAR = 0.01
SHARE = 0.99


def compare(tracks, operand_bits=circle_fit.OPERAND_BITS):
    total = 0
    misses = []
    for index, track in enumerate(tracks):
        if not accepted(track):
            continue
        fixed = circle_fit.fit_circle_fixed(track['hits'], operand_bits)
        double = fit_circle_float(track['hits'])
        if not (fixed.ok and double.ok):
            continue
        total += 1
        error = abs(fixed.pt - double.pt) / double.pt
        if error > BAR:
            misses.append((index, track['pt'], fixed.pt, double.pt, error))
    return total, misses


def report(label, total, misses, listed=True):
    print(f'{label}: {total} accepted, {len(misses)} beyond {BAR:.0%}, '
          f'{1 - len(misses) / total:.4f} within')
    for index, pt, fixed, double, error in misses if listed else ():
        print(f'  miss track {index}: true {pt:.3f} GeV/c, fixed {fixed} MeV/c, '
              f'double {double:.1f} MeV/c, {error:.2%}')


@pytest.fixture(scope='module')
def tracks():
    # OCOTE_PTBAR_COUNT runs a longer scan from the same seed outside CI
    count = os.environ.get('OCOTE_PTBAR_COUNT')
    if count:
        spec = settings()
        return scan(spec['seed'], int(count), spec['pt_low_gev'], spec['pt_high_gev'],
                    spec['cot_theta_limit'])
    spec, tracks = committed_scan()
    assert digest(tracks) == spec['tracks_sha256'], \
        'regenerated track list differs from the committed digest'
    return tracks


def test_ptbar(tracks):
    bits = int(os.environ.get('OCOTE_SOLVE_BITS', circle_fit.OPERAND_BITS))
    total, misses = compare(tracks, bits)
    report(f'solve operands s{bits}', total, misses)
    assert total >= 0.9 * len(tracks)
    assert 1 - len(misses) / total >= SHARE


def test_ptbar_catches_18_bit_solve(tracks):
    total, misses = compare(tracks, 18)
    report('solve operands s18', total, misses, listed=False)
    assert 1 - len(misses) / total < SHARE

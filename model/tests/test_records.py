import pytest

from ocote_model import records
from ocote_model.records import Record, TrackFields


def test_crc_known_answers():
    assert records.crc16(b'123456789') == 0x29B1
    assert records.crc16(b'') == 0xFFFF
    assert records.crc16(bytes([0x00])) == 0xE1F0


def test_empty_record():
    record = Record(0x1234, 0x2ABCD, records.OVERFLOW | records.T0_LOST, 'B')
    words = record.words()
    assert len(words) * 4 == 12
    assert words[0] == 0x12340102
    assert words[1] == (0x2ABCD << 14) | (1 << 2)
    assert words[2] == records.crc16(records.word_bytes(words[:2])) << 16
    assert record.word_times() == 5


def test_track_words():
    track = TrackFields(a=-2, b=0x123456, pt=1500, k=-3, phi0=77, flags=records.PASS,
                        axial=19, stereo=8)
    words_a = records.track_words('A', track)
    assert words_a == [0xFFFFFE04, 0x123456F8, (1500 << 16) | 0xFFFD, (77 << 16)]
    words_b = records.track_words('B', track)
    assert words_b == [0xFFFFFE04, 0x123456F8, 1500 << 16]


def test_full_record_size_and_round_trip():
    tracks = [TrackFields(a=index * 1000 - 7000, b=-index, pt=300 + index,
                          k=index - 8, phi0=-index * 3, axial=index % 16,
                          stereo=index % 9) for index in range(16)]
    for variant, size in (('A', 268), ('B', 204)):
        record = Record(65535, 0x3FFFF, 0, variant, list(tracks), pass_count=3, decision=1)
        words = record.words()
        assert len(words) * 4 == size
        back = records.parse(words, variant)
        assert back.sequence == 65535 and back.t0 == 0x3FFFF
        assert (back.pass_count, back.decision) == (3, 1)
        for mine, theirs in zip(tracks, back.tracks):
            assert (theirs.a, theirs.b, theirs.pt) == (mine.a, mine.b, mine.pt)
            if variant == 'A':
                assert (theirs.k, theirs.phi0) == (mine.k, mine.phi0)


def test_crc_catches_a_flipped_bit():
    words = Record(7, 100, 0, 'A', [TrackFields(a=5, pt=900)]).words()
    for bit in (0, 13, 31):
        broken = list(words)
        broken[2] ^= 1 << bit
        with pytest.raises(ValueError):
            records.parse(broken, 'A')


def test_decision():
    config = records.DecisionConfig(pt_threshold=500, z_window=10, pass_threshold=2)
    # 16 |phi0| <= z_window |k|: 32 <= 40 passes, 48 > 40 does not
    tracks = [TrackFields(pt=600, k=4, phi0=2),
              TrackFields(pt=600, k=4, phi0=3),
              TrackFields(pt=400, k=4, phi0=0),
              TrackFields(pt=900, k=-2, phi0=-1),
              TrackFields(pt=900, flags=records.FIT_FAIL),
              TrackFields(pt=900, flags=records.PHIZ_FAIL)]
    record = records.decide(Record(1, 0, 0, 'A', tracks), config)
    assert [bool(t.flags & records.PASS) for t in record.tracks] == \
        [True, False, False, True, False, False]
    assert (record.pass_count, record.decision) == (2, 1)

    # variant B has no z window
    record = records.decide(Record(1, 0, 0, 'B', [TrackFields(pt=600, phi0=500)]), config)
    assert (record.pass_count, record.decision) == (1, 0)

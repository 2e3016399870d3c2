from model import Record, Result


def test_record_fields():
    word = 1 << 23 | 0x55 << 16 | 0x2AB << 6 | 0x15
    assert Record.from_word(word) == Record(True, 0x55, 0x2AB, 0x15)
    assert Record(True, 0x55, 0x2AB, 0x15).word() == word
    assert Record(False, 127, 1023, 63).word() == 0x7FFFFF


def test_result_fields():
    assert Result(127, 4).word() == 0xFF00000000000000
    assert Result(0, 3).word() == 0x00C0000000000000
    word = Result(1, 0, (5, 1023, 0), (3, 63, 0)).word()
    assert word >> 57 == 1
    assert word >> 54 & 7 == 0
    assert word >> 43 & 0x7FF == 0x405
    assert word >> 32 & 0x7FF == 0x7FF
    assert word >> 21 & 0x7FF == 0x400
    assert word >> 14 & 0x7F == 0x43
    assert word >> 7 & 0x7F == 0x7F
    assert word & 0x7F == 0x40


def test_result_round_trip():
    for result in (Result(9, 0, (5,), (3,)), Result(0, 0, (), (1, 2)), Result(64, 1), Result(3, 0, (7, 8, 9), (0, 1, 2))):
        assert Result.from_word(result.word()) == result

import numpy as np
import pytest

from model import frame, rxfec, staircase, window

DESIGN_BER = 1.0e-3


def test_low_ber_output_clean():
    link = rxfec.Link(8, seed=11, ber=5e-4, first_block=0)
    assert link.random_errors > 0
    for number in range(1, len(link.received) - 1):
        assert link.residual(number) == 0

    words, status = link.output_words()
    assert [number for number, _ in status] == list(range(len(link.received)))
    for position, (number, _) in enumerate(status):
        start = position * frame.PERIOD_WORDS
        sent = frame.period_bits(link.sent[number], link.overhead[number])
        got = words[start:start + frame.PERIOD_WORDS]
        if 1 <= number < len(link.received) - 1:
            assert (got[frame.PAYLOAD_WORDS] == sent[frame.PAYLOAD_WORDS]).all()
            assert (got[frame.FEC_WORDS] == sent[frame.FEC_WORDS]).all()


def test_clean_line_counts_nothing():
    link = rxfec.Link(6, seed=12, ber=0.0)
    assert link.window.corrected_bits == 0
    assert link.window.uncorrectable_blocks == 0
    assert all(link.residual(number) == 0 for number in range(len(link.received)))


def test_diagonal_bit_flipped_once():
    # Row 100 of block 3 holds four errors, so it survives its fresh period. In the
    # next period the in set clears columns 10, 20 and 30 before step 100, and then
    # both decoders flip bit (100, 100) of block 3 in the same step.
    rng = np.random.default_rng(13)
    sent = staircase.transmit(7, rng)
    received = [block.copy() for block in sent]
    for column in (10, 20, 30, 100):
        received[3][100, column] ^= 1
    decoder = window.Window().run(received)

    assert all((decoder.blocks[number] == sent[number]).all() for number in range(7))
    period = decoder.periods[5]
    assert period.dropped["diagonal"] == 1
    assert period.corrected_bits == 4


@pytest.mark.parametrize("decided_row, reject_decided, decided_flips, rejected, residual", [
    (True, False, 8, 0, 0),
    (True, True, 4, 4, 0),
    (False, False, 7, 0, 0),
    (False, True, 4, 4, 8),
])
def test_decided_flips(decided_row, reject_decided, decided_flips, rejected, residual):
    # Five errors in row 200 of block 4 make codeword 200 of set 4 miscorrect into
    # bit (216, 200) of block 3. With decided_row, row 216 of block 3 held an error
    # that was corrected a period earlier, so its word is decided with zero syndrome.
    # The row decoder and the miscorrection then undo each other once an iteration.
    # With the reject rule and an undecided row, the row decoder's repair is the one
    # rejected, and the miscorrection stays.
    rng = np.random.default_rng(15)
    sent = staircase.transmit(8, rng)
    received = [block.copy() for block in sent]
    if decided_row:
        received[3][216, 300] ^= 1
    for index in (702, 858, 916, 993, 1006):
        received[4][200, index - staircase.SIZE] ^= 1
    decoder = window.Window(reject_decided=reject_decided).run(received)

    period = decoder.periods[5]
    assert period.decided_flips == decided_flips
    assert period.dropped["decided codeword"] == rejected
    assert sum(int((decoder.blocks[number] != sent[number]).sum()) for number in range(8)) == residual


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_recovery_after_lock(seed):
    # block 0 after lock is frozen, and set 1 holds its columns
    link = rxfec.Link(10, seed, DESIGN_BER)
    assert (link.window.blocks[0] == link.received[0]).all()
    assert link.residual(0) > 0
    for number in range(1, len(link.received) - 1):
        assert link.residual(number) == 0, number


@pytest.mark.parametrize("seed", [1, 2])
def test_recovery_after_burst(seed):
    start = 5 * frame.PERIOD_WORDS * frame.WORD_BITS + 300 * frame.WORD_BITS
    link = rxfec.Link(12, seed, DESIGN_BER, bursts=[(start, 2048)])
    assert link.residual(4) > 500
    assert not link.window.clean[4]

    # block 4 is read out in period 7, and results that touch it still commit the rest
    recovery = link.window.periods[7]
    assert recovery.uncommitted_flips > 0
    assert recovery.dropped["frozen block clean"] == 0
    for number in range(6, len(link.received) - 1):
        assert link.residual(number) == 0, number
    assert link.window.uncorrectable_blocks >= 2


def test_flush_after_loss_of_signal():
    link = rxfec.Link(7, seed=14, ber=DESIGN_BER)
    count = len(link.received)
    _, status = link.output_words()
    assert status == [(number, number >= count - 2) for number in range(count)]
    flush = link.window.periods[count + 1]
    assert flush.in_set is None and flush.out_set == count - 1
    assert link.window.periods[count + 2].decodes == 0


@pytest.mark.parametrize("reject_decided, corrected, decided, dropped", [
    (False, 30, 2, "in flight"),
    (True, 24, 1, "decided codeword"),
])
def test_bench_decided_pattern(reject_decided, corrected, decided, dropped):
    # The decided-flip pattern of the testbench's patterns run, with the rows that
    # its seed draws. Column 101 holds five errors that decode onto rows 100, 327
    # and 417, and row 100 has just been decided with a zero syndrome. Without the
    # reject rule the rows undo the miscorrection, and with it the miscorrection
    # is rejected and the rows correct column 101 alone.
    blocks = [np.zeros((staircase.SIZE, staircase.SIZE), dtype=np.uint8) for _ in range(10)]
    pool = (10, 14, 18, 22, 26, 30, 34, 38)
    for n, row in enumerate((141, 266, 330, 165, 319)):
        blocks[6][row, 101] ^= 1
        for k in range(3):
            blocks[6][row, pool[(3 * n + k) % 8]] ^= 1
    for column in (50, 60, 150, 170):
        blocks[6][100, column] ^= 1
    decoder = window.Window(reject_decided=reject_decided).run(blocks)

    assert decoder.corrected_bits == corrected
    assert decoder.decided_flips == decided
    assert decoder.dropped_results == 1
    assert sum(period.dropped[dropped] for period in decoder.periods) == 1
    assert all(not decoder.blocks[number].any() for number in range(10))


@pytest.mark.parametrize("clean_stop, iterations", [
    (False, [4, 4, 4, 4, 4]),
    (True, [0, 0, 4, 0, 0]),
])
def test_clean_stop_iterations(clean_stop, iterations):
    # The clean_stop case of the testbench's clean run: row 130 of block 9 (block
    # 10 on the line) holds four errors that only its columns correct. Set 9 is
    # the in set of period 10 and the out set of period 11, where the columns
    # clear the row in the first pass.
    blocks = [np.zeros((staircase.SIZE, staircase.SIZE), dtype=np.uint8) for _ in range(14)]
    for column in (150, 250, 350, 450):
        blocks[9][130, column] ^= 1
    decoder = window.Window(clean_stop=clean_stop).run(blocks)

    assert [decoder.periods[number].iterations for number in range(8, 13)] == iterations
    assert decoder.corrected_bits == 4
    assert all(not decoder.blocks[number].any() for number in range(14))

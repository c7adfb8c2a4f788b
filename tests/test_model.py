import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import (  # noqa: E402
    DELAY, ERRDROP, PASSES, increment, leak_update, pack_coefficient, run,
)
from model.cases import FIRST_READY, Case, full_blocks  # noqa: E402
from model.gadolinite_model import pack  # noqa: E402


def test_filter_bin():
    case = Case("filter_bin", 1, "")
    case.reset(0)
    case.coefficient_write(FIRST_READY, 0, 0, 0, pack_coefficient([(4096, -2048), (0, 0), (0, 0), (0, 0)]))
    case.coefficient_write(FIRST_READY + 3, 1, 0, 0, pack_coefficient(
        [(4096, -2048), (32767, 32767), (-32768, 32767), (32767, 0)]))
    bin_cycle = FIRST_READY + 20
    case.spectrum(bin_cycle, first=1, data=pack([(3, -5), (127, -128), (-128, 127), (127, 0)], 8))
    case.length = bin_cycle + 40
    result = run(case.stimulus())

    # channel 0: (64 - 32j)(3 - 5j) = 32 - 416j, rounded to (1, -6)
    # channel 1: sums 195873 and -131359 saturate to (2047, -2048)
    output = result.outputs[bin_cycle + 20]
    assert (output.kind, output.first, output.source) == (0, 1, bin_cycle)
    assert output.data == 0x8007FF_FFA001
    assert sorted(result.outputs) == [bin_cycle + 20]


def test_increment_with_saturation():
    error = (2047, -2048)
    spectrum = (-128, 127)

    # products -522112 and 2175
    assert increment(error, spectrum, 0) == (-32768, 2175)
    assert increment(error, spectrum, 8) == (-2039, 8)

    assert leak_update(-32000, -32768, 0) == -32768
    assert leak_update(32000, 2175, 0) == 32767
    assert leak_update(32000, 2175, 2) == 26175
    assert leak_update(-1, 0, 1) == 0


def test_error_block_rule_with_delay_3():
    case = Case("delay_3", 2, "")
    case.reset(0)
    case.register_write(FIRST_READY + 1, DELAY, 3)
    starts = full_blocks(case, 8)
    for number in range(7):
        case.error_block(starts[number + 1] + 100, spacing=2)
    end = starts[7] + 512
    case.register_read(end, PASSES)
    case.register_read(end + 1, ERRDROP)
    case.length = end + 40
    result = run(case.stimulus())

    # E_0 serves block 3, E_1 is dropped because block 4 is taken, E_2 serves block 5
    assert [(block, number) for _, block, number, _ in result.passes] == [(3, 0), (5, 2), (7, 4)]
    assert [(number, reason) for _, number, reason in result.drops] == [(1, "taken"), (3, "taken"), (5, "taken")]
    assert [partition for *_, partition in result.passes] == [0, 1, 2]
    assert result.outputs[end + 20].data == 2 << 92 | PASSES << 80 | 3
    assert result.outputs[end + 21].data == 2 << 92 | ERRDROP << 80 | 3

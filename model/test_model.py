import glob
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import isar_model as isar
from isar_model import header, KIND_DESCRIPTOR, KIND_GRID, KIND_MOTION, KIND_READ

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# CORDIC

def check_cordic(cordic):
    worst = 0
    for angle in range(65536):
        c, s = cordic(angle)
        radians = 2 * math.pi * angle / 65536
        worst = max(worst, abs(c - 32767 * math.cos(radians)), abs(s - 32767 * math.sin(radians)))
    assert worst <= 2.5, "CORDIC off by %.2f LSB" % worst


def test_cordic():
    check_cordic(isar.cordic)


# IFFT

def check_ifft(transform, points, trials=100):
    rng = random.Random(points)
    bits = points.bit_length() - 1
    for _ in range(trials):
        line = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(points)]
        reference = numpy.fft.ifft(numpy.array([complex(*v) for v in line]))
        output = transform(line)
        for p, value in enumerate(output):
            expected = reference[isar.bit_reverse(p, bits)]
            error = max(abs(value[0] - expected.real), abs(value[1] - expected.imag))
            assert error <= 4, "bin %d off by %.1f LSB" % (isar.bit_reverse(p, bits), error)


def check_profile(profile, points):
    rng = random.Random(points + 1)
    line = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(points)]
    reference = numpy.fft.ifft(numpy.array([complex(*v) for v in line]))
    for n, value in enumerate(profile(line)):
        expected = reference[n] * (-1) ** n
        assert max(abs(value[0] - expected.real), abs(value[1] - expected.imag)) <= 4, "bin %d" % n


def test_ifft_64():
    check_ifft(isar.ifft, 64)
    check_profile(isar.range_profile, 64)


def test_ifft_32():
    check_ifft(isar.ifft, 32)
    check_profile(isar.range_profile, 32)


# INTERPOLATION

def check_lerp(lerp):
    for a, b in ((0, 0), (100, -100), (-32768, 32767), (32767, -32768), (1234, 1235)):
        assert lerp(a, b, 0) == a
        assert abs(lerp(a, b, 32767) - b) <= abs(b - a) / 32768 + 0.5
        assert lerp(a, b, 16384) == a + (((b - a) * 16384 + 16384) >> 15)
        for weight in (1, 8191, 16383, 32766):
            assert min(a, b) <= lerp(a, b, weight) <= max(a, b)

    corners = (1000, -2000, 3000, -4000)
    for (fx, fy), expected in (((0, 0), 0), ((32767, 0), 1), ((0, 32767), 2), ((32767, 32767), 3)):
        value = lerp(lerp(corners[0], corners[1], fx), lerp(corners[2], corners[3], fx), fy)
        assert abs(value - corners[expected]) <= 2, (fx, fy, value)


def test_lerp_corners():
    check_lerp(isar.lerp)


# TILE BANKS

def check_bank_map(place, sample_of):
    seen = set()
    for y in range(isar.GRID_Y):
        for x in range(isar.GRID_X):
            bank, macro, word, word_half = place(x, y)
            assert 0 <= word < 256 and bank in (0, 1) and macro in (0, 1) and word_half in (0, 1)
            seen.add((bank, macro, word, word_half))
            assert sample_of(bank, macro, word, word_half) == (x, y)
            if x + 1 < isar.GRID_X:
                assert place(x + 1, y)[0] != bank
            if y + 1 < isar.GRID_Y:
                assert place(x, y + 1)[0] != bank
    assert len(seen) == isar.GRID_SAMPLES


def check_interleave(merge, extract):
    rng = random.Random(5)
    for _ in range(50):
        low, high = rng.getrandbits(32), rng.getrandbits(32)
        word = merge(merge(rng.getrandbits(64), low, 0), high, 1)
        assert extract(word, 0) == low and extract(word, 1) == high
    assert isar.half_mask(0) & isar.half_mask(1) == 0
    assert isar.half_mask(0) | isar.half_mask(1) == (1 << 64) - 1


def test_bank_map():
    check_bank_map(isar.bank_place, isar.bank_sample)
    check_interleave(isar.merge_into_word, isar.sample_from_word)


# WINDOW

def check_clip(accumulate):
    profile = [(n + 1, -(n + 1)) for n in range(64)]

    window = [(0, 0)] * isar.WINDOW_SAMPLES
    accumulate(window, profile, 480)
    assert window[480:] == profile[:32]
    assert all(v == (0, 0) for v in window[:480])

    window = [(0, 0)] * isar.WINDOW_SAMPLES
    accumulate(window, profile, -63)
    assert window[0] == profile[63] and all(v == (0, 0) for v in window[1:])

    window = [(0, 0)] * isar.WINDOW_SAMPLES
    accumulate(window, profile, 512)
    accumulate(window, profile, -64)
    assert all(v == (0, 0) for v in window)

    window = [(32000, -32000)] * isar.WINDOW_SAMPLES
    accumulate(window, [(1000, -1000)] * 64, 0)
    accumulate(window, [(-1000, 1000)] * 64, 0)
    assert window[0] == (31767, -31768) and window[64] == (32000, -32000)


def test_clip_at_480():
    check_clip(isar.accumulate)


def check_range_walk(target_class):
    target = target_class()
    target.registers = [0, 0, 0x7FFF_FF00 - 100, 1000, 0]
    delays = []
    for _ in range(3):
        delays.append(target.pulse()[1])
    assert delays == [1023, 1023, 1023]
    assert target.registers[isar.RANGE] == 0x7FFF_FFFF

    target.registers[isar.RANGE_RATE] = (-(1 << 31)) & isar.MASK32
    target.pulse()
    assert target.registers[isar.RANGE] == isar.MASK32
    assert target.pulse()[1] == -1
    assert target.registers[isar.RANGE] == 0x8000_0000
    assert target.pulse()[1] == -1024
    assert target.registers[isar.RANGE] == 0x8000_0000

    target.registers[isar.RANGE] = 500 * 256
    target.registers[isar.RANGE_RATE] = 5 * 256 + 128
    assert [target.pulse()[1] for _ in range(4)] == [500, 505, 511, 516]

    target.registers[isar.ASPECT] = 0xFFFF | (3 << 16)
    target.registers[isar.PHASE] = 0x0001 | (0xFFFE << 16)
    target.pulse()
    assert target.registers[isar.ASPECT] == 0x0002 | (3 << 16)
    assert target.registers[isar.PHASE] == 0xFFFF | (0xFFFE << 16)


def test_range_saturation_walk():
    check_range_walk(isar.Target)


# HAND CASE

def hand_script(points):
    """Impulse at line sample 0: sample (0, 16) = 256, aspect 0, range 0, phase 0."""
    entries = []

    def send(words):
        for i, data in enumerate(words):
            entries.append(isar.script_entry(isar.OP_WORD, 0, data, i == len(words) - 1))

    grid = [0] * isar.GRID_SAMPLES
    grid[16 * isar.GRID_X] = isar.pack_sample((256, 0))
    send([header(KIND_GRID, 1, 0, 2049), 0] + grid)
    send([header(KIND_MOTION, 2, 0, 6), 0, 1, 0, 0, 0, 0])
    send([header(KIND_DESCRIPTOR, 3)])
    send([header(KIND_READ, 4, 0, 1), isar.REGISTER_ID])
    entries.append(isar.script_entry(isar.OP_END))
    return entries


def check_hand_case(model_class):
    # CORDIC(0) is (32767, 0), so t = -32 lands on x = 0 with fx = 32 and no other footprint
    # touches (0, 16). The line is 256 at k = 0 only, and six exact halvings give 4 in every bin.
    model = model_class(64)
    echoes, replies = model.run(hand_script(64))
    expected = [isar.pack_sample((4, 0) if n % 2 == 0 else (-4, 0)) for n in range(64)]
    expected += [0] * (isar.WINDOW_SAMPLES - 64)
    assert len(echoes) == 1 and echoes[0] == expected
    assert replies == [(0, 0x8040_0000), (1, 0x15A2_0040)]


def test_hand_case():
    check_hand_case(isar.EchoModel)


# PACKETS

def check_packets(model_class):
    model = model_class(32)
    model.word(header(KIND_READ, 0x21, 0, 1), False)
    model.word(isar.REGISTER_ID, True)
    model.word(header(6, 0x22, 0, 2), False)
    model.word(header(KIND_DESCRIPTOR, 0x23), False)
    model.word(header(KIND_DESCRIPTOR, 0x24), True)
    model.word(header(KIND_MOTION, 0x25, 1, 3), False)
    model.word(isar.CONTROL, False)
    # short, and the word that shows it still enables target 1
    model.word(1, True)
    model.word(header(KIND_READ, 0x26, 0, 1), False)
    model.word(isar.REGISTER_TARGET_ENABLE, True)
    model.word(header(KIND_READ, 0x27, 0, 1), False)
    model.word(isar.REGISTER_ERROR_COUNT, True)
    assert model.replies == [(0, 0x8210_0000), (1, 0x15A2_0020),
                             (0, 0xE220_0001), (1, 0x6220_0002),
                             (0, 0xE250_0002), (1, 0x3254_0003),
                             (0, 0x8260_0000), (1, 2),
                             (0, 0x8270_0000), (1, 2)]
    assert model.echoes == []


def test_packets():
    check_packets(isar.EchoModel)


# LATE COUNT

def read_late(model, word=isar.REGISTER_LATE_COUNT, idle=0):
    model.word(header(KIND_READ, 0x40, 0, 1), False, idle)
    model.word(word, True)
    return model.replies[-1][1]


def check_late_count(model_class):
    model = model_class(32)
    model.idle(600)
    model.word(header(KIND_DESCRIPTOR, 1), True)
    model.word(header(KIND_DESCRIPTOR, 2), True)
    assert read_late(model) == 1

    # 275 link cycles after a take the next descriptor is first at the head after the
    # 512th edge, 270 before it, and 272 is too close to tell
    for gap, count in ((275, 1), (270, 2)):
        model.wait_echoes(len(model.echoes))
        model.word(header(KIND_DESCRIPTOR, 3), True, 420)
        model.word(header(KIND_DESCRIPTOR, 4), True, gap - 1)
        assert read_late(model) == count
    model.wait_echoes(len(model.echoes))
    model.word(header(KIND_DESCRIPTOR, 5), True, 420)
    model.word(header(KIND_DESCRIPTOR, 6), True, 271)
    try:
        read_late(model)
    except isar.GeneratorError:
        pass
    else:
        raise AssertionError("read of an open LATE_COUNT accepted")

    # a core reset clears the count and makes it known again
    model.wait_echoes(len(model.echoes))
    model.wait_replies(len(model.replies))
    model.idle(100)
    model.core_reset(20)
    assert read_late(model) == 0
    model.wait_replies(len(model.replies))

    # a descriptor held at the head until the windows are zeroed, then one cut by a link
    # reset while it waits for the spacing, which gives no pulse but still counts
    echoes = len(model.echoes)
    model.word(header(KIND_DESCRIPTOR, 7), True)
    model.word(header(KIND_DESCRIPTOR, 8), True, 600)
    model.word(header(KIND_DESCRIPTOR, 9), True)
    model.idle(40)
    model.link_reset(4)
    assert model.pulse_count == 2 and len(model.echoes) == echoes + 2
    assert read_late(model) == 2
    assert read_late(model, 0x0000_0100 | isar.REGISTER_LATE_COUNT) == 2

    # the count holds at 0xFFFF, through a link reset too, until core reset
    model.late_count = 0xFFFE
    for tag in (10, 12):
        model.wait_echoes(len(model.echoes))
        model.word(header(KIND_DESCRIPTOR, tag), True, 420)
        model.word(header(KIND_DESCRIPTOR, tag + 1), True)
        assert model.timeline.verdict == "held"
        assert read_late(model) == 0xFFFF
    model.wait_echoes(len(model.echoes))
    model.wait_replies(len(model.replies))
    model.idle(40)
    model.link_reset(4)
    assert read_late(model) == 0xFFFF
    model.wait_replies(len(model.replies))
    model.idle(100)
    model.core_reset(20)
    assert read_late(model) == 0


def check_late_hold(model_class):
    # At 0xFFFF a descriptor that the timing may or may not count leaves the count known.
    for count, known in ((0xFFFE, None), (0xFFFF, 0xFFFF)):
        model = model_class(32)
        model.idle(600)
        model.word(header(KIND_DESCRIPTOR, 1), True)
        model.late_count = count
        model.word(header(KIND_DESCRIPTOR, 2), True, 271)
        assert model.timeline.verdict is None
        assert model.late_known_value() == known

    # So does a held descriptor that a link reset cuts as it reaches the head.
    for count, known in ((0xFFFD, None), (0xFFFE, None), (0xFFFF, 0xFFFF)):
        model = model_class(32)
        model.idle(600)
        model.word(header(KIND_DESCRIPTOR, 1), True)
        model.late_count = count
        model.word(header(KIND_DESCRIPTOR, 2), True, 40)
        assert model.timeline.verdict == "held"
        model.link_reset(4)
        assert model.late_known_value() == known


def check_late_replies(model_class):
    model = model_class(32)
    model.word(header(KIND_READ, 0x51, 0, 1), False)
    model.word(isar.REGISTER_LATE_COUNT, False)
    model.word(header(KIND_READ, 0x52, 0, 1), True)
    read_late(model, 0x06)
    read_late(model, 0xFFFF_FF05)
    assert model.replies == [(0, 0xE510_0003), (1, 0x4510_0001),
                             (0, 0xE400_0004), (1, 0x4400_0001),
                             (0, 0x8400_0000), (1, 0)]


def test_late_count():
    check_late_count(isar.EchoModel)
    check_late_hold(isar.EchoModel)
    check_late_replies(isar.EchoModel)


def test_script_blocks():
    entries = [isar.script_entry(isar.OP_REPEAT, 2, 3), 1, 2, isar.script_entry(isar.OP_END)]
    assert list(isar.expand(entries)) == [1, 2, 1, 2, 1, 2, entries[-1]]
    for bad in ([isar.script_entry(isar.OP_REPEAT, 3, 2), 1, 2],
                [isar.script_entry(isar.OP_REPEAT, 1, 2), isar.script_entry(isar.OP_AT_READY), 1]):
        try:
            list(isar.expand(bad))
        except ValueError:
            continue
        raise AssertionError("cut or misplaced block accepted")

    model = isar.EchoModel(32)
    model.idle(600)
    model.word(header(KIND_DESCRIPTOR, 1), True)
    model.declare_zero_echoes(0, 1)
    assert model.listed_echoes() == []
    model.word(header(KIND_DESCRIPTOR, 3), True)
    model.echoes[1][100] = isar.pack_sample((0, 1))
    model.declare_zero_echoes(1, 1)
    try:
        model.listed_echoes()
    except isar.GeneratorError:
        return
    raise AssertionError("echo declared zero but not zero accepted")


# GENERATED CASES

def check_case(folder):
    script = isar.read_hex(os.path.join(folder, "script.hex"))
    echo_words = isar.read_hex(os.path.join(folder, "echo.hex"))
    reply_words = isar.read_hex(os.path.join(folder, "reply.hex"))
    counts = isar.read_hex(os.path.join(folder, "counts.hex"))

    assert counts[0] == len(script) and counts[2] == len(reply_words)
    assert isar.split_entry(script[-1])[0] == isar.OP_END
    model = isar.EchoModel(stall="stall" in os.path.basename(folder))
    echoes, replies = model.run(script)
    assert counts[1] == len(echoes)
    assert [w for _, echo in model.listed_echoes() for w in echo] == echo_words
    assert [(last << 32) | data for last, data in replies] == reply_words


def test_generated_cases():
    folders = sorted(glob.glob(os.path.join(CASES, "*", "script.hex")))
    assert folders, "no generated cases in %s" % CASES
    for path in folders:
        check_case(os.path.dirname(path))


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS", name)
            except Exception:
                failed += 1
                print("FAIL", name)
                traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)

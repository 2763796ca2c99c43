import math
import random
import sys

import xpic_model as m


def idle():
    return {name: 0 for name in m.INPUTS} | {"rst_n": 1}


def stimulus(cycles, events, reset=range(0, 4)):
    stim = [idle() for _ in range(cycles)]
    for c in reset:
        stim[c]["rst_n"] = 0
    for c, fields in events:
        stim[c].update(fields)
    return stim


def symbol(i, q, phase=None):
    fields = {"main_in_valid": 1, "main_in_i": i & 0x3FFF, "main_in_q": q & 0x3FFF}
    if phase is not None:
        fields |= {"phase_in_valid": 1, "phase_in": phase}
    return fields


def packet(instance, **config):
    word_i, word_q = m.encode_packet(instance, **config)
    return {"main_in_valid": 1, "main_in_packet": 1, "main_in_i": word_i, "main_in_q": word_q}


def sample(i, q):
    return {"xpol_in_valid": 1, "xpol_in_i": i & 0xFFF, "xpol_in_q": q & 0xFFF}


def s(n, v):
    return m.signed(n, v)


def check_operators():
    assert m.rnd(2, 6) == 2 and m.rnd(2, -6) == -1 and m.rnd(2, 5) == 1
    assert m.rhaz(8, 128) == 1 and m.rhaz(8, -128) == -1 and m.rhaz(8, 127) == 0 and m.rhaz(8, -127) == 0
    assert m.tap_operand(2 ** 19 - 128) == 2047 and m.tap_operand(2 ** 19 - 129) == 2047
    assert m.tap_operand(2 ** 19 - 1) == 2047 and m.tap_operand(-2 ** 19) == -2048
    assert m.tap_operand(-2 ** 19 + 127) == -2048 and m.tap_operand(-2 ** 19 + 129) == -2047 and m.tap_operand(-384) == -2 and m.tap_operand(383) == 1
    assert m.sat(10, 600) == 511 and m.sat(10, -600) == -512 and m.sat(14, 8191) == 8191


def check_sincos():
    assert m.CORDIC_GAIN == round(0.6072529 * 2 ** 16 * 2047 / 2048)
    assert m.CORDIC_ANGLES == tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 16) for i in range(14))
    worst = 0.0
    largest = 0
    for phase in range(4096):
        cos, sin = m.SINCOS[phase]
        angle = 2 * math.pi * phase / 4096
        worst = max(worst, abs(cos - 2048 * math.cos(angle)), abs(sin - 2048 * math.sin(angle)))
        largest = max(largest, abs(cos), abs(sin))
    assert largest == 2047
    assert 1.73 < worst <= 1.74, worst
    assert m.SINCOS[0] == (2047, 0) and m.SINCOS[1024] == (0, 2047)
    assert m.SINCOS[2048] == (-2047, 0) and m.SINCOS[3072] == (0, -2047)
    assert m.SINCOS[512] == (1447, 1447)
    return worst


def check_slicer():
    # 16-QAM: delta 1024, b = 11, error scaled by 1/4
    assert m.slice_component(1500, 1) == (64, 119)
    assert m.slice_component(-1, 1) == (-64, 256)
    assert m.slice_component(8191, 1) == (192, 511)
    assert m.slice_component(-8192, 1) == (-192, -512)
    # 4-QAM: delta 2048, b = 12, error scaled by 1/8 and rounded half up
    assert m.slice_component(2052, 0) == (128, 1)
    assert m.slice_component(2051, 0) == (128, 0)
    assert m.slice_component(2044, 0) == (128, 0)
    assert m.slice_component(2043, 0) == (128, -1)
    # 256-QAM: unscaled
    assert m.slice_component(300, 3) == (16, 44)
    # 4096-QAM: delta 64, b = 7, error times 4
    assert m.slice_component(1000, 5) == (60, 160)
    assert m.slice_component(0, 5) == (4, -256)
    assert m.slice_component(4095, 5) == (252, 252)
    assert m.slice_component(4200, 5) == (252, 511)
    # 1024-QAM: delta 128, times 2
    assert m.slice_component(-129, 4) == (-8, -2)


def check_packets():
    fields = m.decode_packet(*m.encode_packet(9, k=2, D=13, q=7, freeze=1, clear=1))
    assert fields == {"id": 9, "k": 4, "D": 8, "q": 5, "freeze": 1, "clear": 1}
    word_i, word_q = m.encode_packet(3, k=15, D=8, q=0)
    assert word_i == (3 << 10) | (15 << 6) | (8 << 2) and word_q == 0


def outputs_at(out, c):
    o = out[c]
    return (s(14, o["main_out_i"]), s(14, o["main_out_q"]), o["main_out_valid"], o["main_out_packet"],
            s(10, o["decision_i"]), s(10, o["decision_q"]), s(10, o["error_i"]), s(10, o["error_q"]),
            o["decision_valid"])


def check_update_visibility(spacing):
    # one sample (1024, -512) at entry 0, phase 0, 4096-QAM, k = 4
    first = 20
    events = [(6, sample(1024, -512)), (10, packet(5, k=4, D=0, q=5)), (first, symbol(1000, 0, phase=0)),
              (first + spacing, symbol(1000, 0, phase=0))]
    model = m.XpicModel(12, 5)
    out = [model.step(x) for x in stimulus(first + spacing + 40, events)]
    assert outputs_at(out, first + 14) == (1000, 0, 1, 0, 60, 4, 160, -256, 1)
    second = outputs_at(out, first + spacing + 14)
    if spacing >= 18:
        # tap 0 becomes (-18432, 11264), operand (-72, 44), f = (-50, 80), g = (-50, 80)
        assert second[:2] == (950, 80), second
    else:
        assert second[:2] == (1000, 0), second
    return second


def check_lms_value():
    events = [(6, sample(1024, -512)), (10, packet(5, k=4, D=0, q=5)), (20, symbol(1000, 0, phase=0))]
    model = m.XpicModel(12, 5)
    stim = stimulus(60, events)
    for c, x in enumerate(stim):
        model.step(x)
        if c == 20 + 18:
            assert model.tap_r[0] == 0 and model.tap_i[0] == 0
        if c == 20 + 19:
            assert (model.tap_r[0], model.tap_i[0]) == (-18432, 11264)
    assert model.tap_r[1:] == [0] * 11 and model.tap_i[1:] == [0] * 11


def check_word_timing():
    events = [(4, symbol(100, 200)), (9, symbol(300, 300)), (10, symbol(-5, 7)), (16, {"main_in_packet": 1}),
              (17, packet(3, k=4)), (23, symbol(77, -77))]
    out = m.run(stimulus(60, events), 12, 0)
    assert out[0] is None and out[1] is not None
    assert outputs_at(out, 18)[:3] == (100, 200, 1)
    assert out[23]["main_out_valid"] == 0 and outputs_at(out, 23)[:2] == (100, 200)
    assert outputs_at(out, 24)[:3] == (-5, 7, 1)
    assert out[30]["main_out_valid"] == 0
    word_i, word_q = m.encode_packet(3, k=4)
    assert out[31]["main_out_valid"] == 1 and out[31]["main_out_packet"] == 1
    assert (out[31]["main_out_i"], out[31]["main_out_q"]) == (word_i, word_q)
    assert out[31]["decision_valid"] == 0 and outputs_at(out, 31)[4:8] == outputs_at(out, 24)[4:8]
    assert outputs_at(out, 37)[:4] == (77, -77, 1, 0)
    assert sum(o["main_out_valid"] for o in out[1:]) == 4


def check_reset_timing():
    # rst_n low in cycles 40 to 43: words at 26 and 27 straddle the lost boundary
    reset = list(range(0, 4)) + list(range(40, 44))
    events = [(26, symbol(11, 11)), (33, symbol(22, 22)), (40, symbol(33, 33)), (44, symbol(44, 44))]
    model = m.XpicModel()
    out = [model.step(x) for x in stimulus(70, events, reset)]
    assert outputs_at(out, 40)[:3] == (11, 11, 1)
    assert all(v == 0 for v in out[41].values())
    assert all(o["main_out_valid"] == 0 for o in out[41:58])
    assert all(v == 0 for v in out[57].values())
    assert outputs_at(out, 58)[:3] == (44, 44, 1)

    # a word 13 cycles before reset is lost
    model = m.XpicModel()
    out = [model.step(x) for x in stimulus(70, [(27, symbol(11, 11))], reset)]
    assert all(o["main_out_valid"] == 0 for o in out[1:])


def check_window(taps):
    # samples before and after the strobe, D = 1 moves the window two samples back
    for delay, newest in ((1, [400, 300, 200, 100]), (0, [600, 500, 400, 300, 200, 100])):
        expected = (newest + [0] * taps)[:taps]
        model = m.XpicModel(taps, 1)
        events = [(4, packet(1, D=delay))]
        for n in range(8):
            events.append((10 + 3 * n, sample(100 * (n + 1), -n)))
        events.append((25, symbol(0, 0)))
        stim = stimulus(60, events)
        for x in stim[:47]:
            model.step(x)
        word = [w for w in model.words if w.start == 25][0]
        assert word.pointer == 5
        assert sorted(word.fir_samples) == [(t, v, -(v // 100) + 1 if v else 0) for t, v in enumerate(expected)]
        assert [x[1] for x in sorted(word.lms_samples)] == expected


def check_taps_sizes():
    for taps in (6, 12, 18):
        model = m.XpicModel(taps, 2)
        events = [(6, sample(2047, 2047)), (8, packet(2, k=4, q=0)), (14, symbol(100, 100, phase=0))]
        for x in stimulus(60, events):
            model.step(x)
        assert model.tap_r[0] != 0 and model.tap_r[1:] == [0] * (taps - 1)
        assert len(model.buffer) == taps + 24


def check_shift():
    # scan_en is not read, and a 4-cycle reset after shift leaves the model as after power-up
    rng = random.Random(7)
    traffic = [(0, packet(5, k=4, D=1, q=1))]
    for c in range(0, 200, 3):
        traffic.append((c, sample(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))))
    for c in range(6, 200, 6):
        traffic.append((c, symbol(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192), phase=rng.randrange(4096))))
    first, fall = 60, 90
    events = [(c + 4, fields) for c, fields in traffic if c + 4 < first]
    for c in range(first, fall):
        noise = {name: rng.getrandbits(m.WIDTHS[name]) for name in m.INPUTS if name != "rst_n"}
        events.append((c, noise | {"scan_en": 1}))
    events += [(c + fall + 4, fields) for c, fields in traffic]
    reset = list(range(0, 4)) + list(range(70, 75)) + list(range(fall, fall + 4))
    shifted = m.XpicModel(12, 5)
    out = [shifted.step(x) for x in stimulus(fall + 240, events, reset)]
    fresh = m.XpicModel(12, 5)
    plain = [fresh.step(x) for x in stimulus(240, [(c + 4, fields) for c, fields in traffic])]
    assert out[fall + 1:] == plain[1:]
    assert shifted.tap_r == fresh.tap_r and any(shifted.tap_r)


def main():
    check_operators()
    worst = check_sincos()
    check_slicer()
    check_packets()
    check_lms_value()
    for spacing in (6, 12, 16, 17, 18):
        check_update_visibility(spacing)
    check_word_timing()
    check_reset_timing()
    for taps in (6, 12):
        check_window(taps)
    check_taps_sizes()
    check_shift()
    print(f"model self-test passed, largest sin/cos error {worst:.4f} LSB")
    return 0


if __name__ == "__main__":
    sys.exit(main())

INPUTS = ("rst_n", "main_in_i", "main_in_q", "main_in_valid", "main_in_packet", "phase_in", "phase_in_valid",
          "xpol_in_i", "xpol_in_q", "xpol_in_valid")

OUTPUTS = ("main_out_i", "main_out_q", "main_out_valid", "main_out_packet", "decision_i", "decision_q",
           "error_i", "error_q", "decision_valid")

WIDTHS = {"rst_n": 1, "main_in_i": 14, "main_in_q": 14, "main_in_valid": 1, "main_in_packet": 1, "phase_in": 12,
          "phase_in_valid": 1, "xpol_in_i": 12, "xpol_in_q": 12, "xpol_in_valid": 1, "main_out_i": 14,
          "main_out_q": 14, "main_out_valid": 1, "main_out_packet": 1, "decision_i": 10, "decision_q": 10,
          "error_i": 10, "error_q": 10, "decision_valid": 1}

DEFAULT_STEP = 12
DEFAULT_DELAY = 0
DEFAULT_CONSTELLATION = 5

CORDIC_GAIN = 39777
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

LATENCY = 14


def sat(n, v):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(top, v))


def rnd(s, v):
    return (v + (1 << (s - 1))) >> s


def rhaz(s, v):
    magnitude = (abs(v) + (1 << (s - 1))) >> s
    return magnitude if v >= 0 else -magnitude


def signed(n, v):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def unsigned(n, v):
    return v & ((1 << n) - 1)


def sincos(phase):
    s = signed(12, phase)
    if s >= 1024:
        x, y, z = 0, CORDIC_GAIN, 16 * (s - 1024)
    elif s < -1024:
        x, y, z = 0, -CORDIC_GAIN, 16 * (s + 1024)
    else:
        x, y, z = CORDIC_GAIN, 0, 16 * s
    for i, alpha in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - alpha
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + alpha
    return sat(12, rnd(5, x)), sat(12, rnd(5, y))


SINCOS = [sincos(phase) for phase in range(4096)]


def tap_operand(w):
    return sat(12, rhaz(8, w))


def slice_component(v, q):
    delta = 1 << (11 - q)
    b = 12 - q
    d = ((v >> b) << b) + delta
    d = max(-(4096 - delta), min(4096 - delta, d))
    raw = v - d
    if q < 3:
        e = rnd(3 - q, raw)
    else:
        e = raw << (q - 3)
    return d >> 4, sat(10, e)


def decode_packet(word_i, word_q):
    step = (word_i >> 6) & 15
    delay = (word_i >> 2) & 15
    constellation = (word_q >> 11) & 7
    return {
        "id": (word_i >> 10) & 15,
        "k": max(step, 4),
        "D": min(delay, 8),
        "q": min(constellation, 5),
        "freeze": (word_q >> 10) & 1,
        "clear": (word_q >> 9) & 1,
    }


def encode_packet(instance, k=DEFAULT_STEP, D=DEFAULT_DELAY, q=DEFAULT_CONSTELLATION, freeze=0, clear=0,
                  reserved_i=0, reserved_q=0):
    word_i = ((instance & 15) << 10) | ((k & 15) << 6) | ((D & 15) << 2) | (reserved_i & 3)
    word_q = ((q & 7) << 11) | ((freeze & 1) << 10) | ((clear & 1) << 9) | (reserved_q & 0x1FF)
    return word_i, word_q


class Word:
    __slots__ = ("start", "packet", "word_i", "word_q", "phase", "k", "D", "q", "freeze", "pointer",
                 "acc_r", "acc_i", "fir_samples", "lms_samples", "rot_r", "rot_i", "cancel_from")

    def __init__(self, start, packet, word_i, word_q):
        self.start = start
        self.packet = packet
        self.word_i = word_i
        self.word_q = word_q
        self.acc_r = 0
        self.acc_i = 0
        self.fir_samples = []
        self.lms_samples = []
        self.cancel_from = None


class XpicModel:
    def __init__(self, taps=12, instance_id=0):
        assert taps in (6, 12, 18)
        self.taps = taps
        self.lanes = taps // 6
        self.entries = taps + 24
        self.instance_id = instance_id
        self.cycle = 0
        self.known = False
        self.trace = None
        self.clear_state()
        self.out = {name: 0 for name in OUTPUTS}

    def clear_state(self):
        self.k = DEFAULT_STEP
        self.D = DEFAULT_DELAY
        self.q = DEFAULT_CONSTELLATION
        self.freeze = 0
        self.phase = 0
        self.samples = 0
        self.buffer = [(0, 0)] * self.entries
        self.pending_write = None
        self.tap_r = [0] * self.taps
        self.tap_i = [0] * self.taps
        self.last_word = None
        self.clear_at = None
        self.words = []

    def outputs(self):
        return dict(self.out) if self.known else None

    def step(self, inputs):
        c = self.cycle
        self.cycle += 1
        visible = self.outputs()

        if not inputs["rst_n"]:
            self.clear_state()
            self.out = {name: 0 for name in OUTPUTS}
            self.known = True
            return visible

        self.read_cycle(c)

        # boundary
        if inputs["phase_in_valid"]:
            self.phase = inputs["phase_in"] & 0xFFF
        arrived = None
        if inputs["xpol_in_valid"]:
            arrived = (self.samples % self.entries, signed(12, inputs["xpol_in_i"]), signed(12, inputs["xpol_in_q"]))
            self.samples += 1
        if inputs["main_in_valid"] and (self.last_word is None or c - self.last_word >= 6):
            self.accept_word(c, inputs)

        # end of cycle writes
        if self.pending_write is not None:
            entry, xi, xq = self.pending_write
            self.buffer[entry] = (xi, xq)
        self.pending_write = arrived
        self.write_taps(c)
        self.load_outputs(c)
        self.words = [w for w in self.words if c - w.start < (13 if w.packet else 24)]
        return visible

    def accept_word(self, c, inputs):
        self.last_word = c
        word = Word(c, inputs["main_in_packet"], inputs["main_in_i"] & 0x3FFF, inputs["main_in_q"] & 0x3FFF)
        if word.packet:
            fields = decode_packet(word.word_i, word.word_q)
            if fields["id"] == self.instance_id:
                self.k, self.D, self.q, self.freeze = fields["k"], fields["D"], fields["q"], fields["freeze"]
                if fields["clear"]:
                    self.clear_at = c + 1
                    for earlier in self.words:
                        if not earlier.packet and earlier.cancel_from is None:
                            earlier.cancel_from = c + 1
        else:
            word.phase = self.phase
            word.k, word.D, word.q, word.freeze = self.k, self.D, self.q, self.freeze
            word.pointer = (self.samples - 1) % self.entries
        self.words.append(word)

    def entry(self, word, tap):
        return (word.pointer - 2 * word.D - tap) % self.entries

    def read_cycle(self, c):
        for word in self.words:
            if word.packet:
                continue
            age = c - word.start
            if 2 <= age <= 7:
                i = age - 2
                for lane in range(self.lanes):
                    tap = 6 * lane + i
                    xr, xi = self.buffer[self.entry(word, tap)]
                    cr = tap_operand(self.tap_r[tap])
                    ci = tap_operand(self.tap_i[tap])
                    word.acc_r += cr * xr - ci * xi
                    word.acc_i += cr * xi + ci * xr
                    word.fir_samples.append((tap, xr, xi))
            elif 15 <= age <= 20:
                i = age - 15
                for lane in range(self.lanes):
                    tap = 6 * lane + i
                    word.lms_samples.append((tap,) + self.buffer[self.entry(word, tap)])

    def write_taps(self, c):
        writes = []
        for word in self.words:
            if word.packet or word.freeze:
                continue
            age = c - word.start
            if not 19 <= age <= 24:
                continue
            if word.cancel_from is not None and c >= word.cancel_from:
                continue
            i = age - 19
            for lane in range(self.lanes):
                tap, xr, xi = word.lms_samples[i * self.lanes + lane]
                assert tap == 6 * lane + i
                ur = word.rot_r * xr + word.rot_i * xi
                ui = word.rot_i * xr - word.rot_r * xi
                wr = sat(20, self.tap_r[tap] - rnd(word.k, ur))
                wi = sat(20, self.tap_i[tap] - rnd(word.k, ui))
                writes.append((tap, wr, wi))
                if self.trace is not None:
                    self.trace.append(("tap", c, word.start, tap, wr, wi))
        for tap, wr, wi in writes:
            self.tap_r[tap] = wr
            self.tap_i[tap] = wi
        if self.clear_at == c:
            self.tap_r = [0] * self.taps
            self.tap_i = [0] * self.taps
            self.clear_at = None

    def load_outputs(self, c):
        self.out["main_out_valid"] = 0
        self.out["decision_valid"] = 0
        for word in self.words:
            if c - word.start != LATENCY - 1:
                continue
            self.out["main_out_valid"] = 1
            self.out["main_out_packet"] = word.packet
            if word.packet:
                self.out["main_out_i"] = word.word_i
                self.out["main_out_q"] = word.word_q
                continue
            self.finish_symbol(word)

    def finish_symbol(self, word):
        cos, sin = SINCOS[word.phase]
        fr = sat(14, rnd(10, word.acc_r))
        fi = sat(14, rnd(10, word.acc_i))
        gr = sat(14, rnd(11, fr * cos + fi * sin))
        gi = sat(14, rnd(11, fi * cos - fr * sin))
        zr = sat(14, signed(14, word.word_i) + gr)
        zi = sat(14, signed(14, word.word_q) + gi)
        dr, er = slice_component(zr, word.q)
        di, ei = slice_component(zi, word.q)
        word.rot_r = sat(10, rnd(11, er * cos - ei * sin))
        word.rot_i = sat(10, rnd(11, er * sin + ei * cos))
        self.out["main_out_i"] = unsigned(14, zr)
        self.out["main_out_q"] = unsigned(14, zi)
        self.out["decision_i"] = unsigned(10, dr)
        self.out["decision_q"] = unsigned(10, di)
        self.out["error_i"] = unsigned(10, er)
        self.out["error_q"] = unsigned(10, ei)
        self.out["decision_valid"] = 1
        if self.trace is not None:
            self.trace.append(("symbol", word.start, fr, fi, gr, gi, zr, zi, er, ei, word.rot_r, word.rot_i))


def run(stimulus, taps=12, instance_id=0):
    model = XpicModel(taps, instance_id)
    return [model.step(inputs) for inputs in stimulus]

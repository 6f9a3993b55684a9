#!/usr/bin/env python3
import sys

TRACKS = 18
STUBS = 8
STATIONS = 4
EVENT_INTERVAL = 150
FRAME_CYCLES = 18
OUTPUT_COLUMN = 8
COUNTER_MAX = 0xFFFF
OKAY = "OKAY"
ERROR = "ERROR"


# FIELD HELPERS

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def sat8(value):
    return max(-128, min(127, value))


# WORDS

class Track:
    def __init__(self, word):
        self.word = word
        self.quality = bits(word, 45, 43)
        self.pt = bits(word, 42, 38)
        self.rank = bits(word, 45, 38)
        self.eta_bits = bits(word, 37, 26)
        self.eta = signed(self.eta_bits, 12)
        self.phi = bits(word, 25, 14)
        self.curv_bits = bits(word, 13, 0)
        self.curv = signed(self.curv_bits, 14)

    def lookup_index(self):
        return (bits(self.curv_bits, 13, 10) << 4) | bits(self.eta_bits, 11, 8)

    def weight_row(self, station):
        return (station << 5) | bits(self.eta_bits, 11, 7)


def track_word(quality, pt, eta, phi, curv):
    return ((quality & 0x7) << 43) | ((pt & 0x1F) << 38) | ((eta & 0xFFF) << 26) | ((phi & 0xFFF) << 14) | (curv & 0x3FFF)


class Stub:
    def __init__(self, word):
        self.word = word
        self.phi = bits(word, 31, 20)
        self.eta = signed(bits(word, 19, 8), 12)
        self.bend = signed(bits(word, 7, 0), 8)


def stub_word(phi, eta, bend):
    return ((phi & 0xFFF) << 20) | ((eta & 0xFFF) << 8) | (bend & 0xFF)


class Lookup:
    def __init__(self, word_a, word_b):
        self.phi_exp = signed(bits(word_a, 31, 20), 12)
        self.eta_exp = signed(bits(word_a, 19, 12), 8)
        self.bend_exp = signed(bits(word_a, 11, 4), 8)
        self.bend_shift = bits(word_a, 3, 0)
        self.phi_half = bits(word_b, 31, 24)
        self.eta_half = bits(word_b, 23, 16)
        self.phi_recip = bits(word_b, 15, 8)
        self.eta_recip = bits(word_b, 7, 0)


def lookup_words(phi_exp, eta_exp, bend_exp, bend_shift, phi_half, eta_half, phi_recip, eta_recip):
    word_a = ((phi_exp & 0xFFF) << 20) | ((eta_exp & 0xFF) << 12) | ((bend_exp & 0xFF) << 4) | (bend_shift & 0xF)
    word_b = ((phi_half & 0xFF) << 24) | ((eta_half & 0xFF) << 16) | ((phi_recip & 0xFF) << 8) | (eta_recip & 0xFF)
    return word_a, word_b


def hidden_word(weights, bias, out_slice):
    word = 0
    for i, weight in enumerate(weights):
        word |= (weight & 0xFF) << (8 * i)
    return word | ((bias & 0xFFF) << 48) | ((out_slice & 0xF) << 60)


def output_word(weights):
    word = 0
    for j, weight in enumerate(weights):
        word |= (weight & 0xFF) << (8 * j)
    return word


def candidate_word(track, mask, slot):
    return (track.rank << 40) | (track.phi << 28) | (track.eta_bits << 16) | (mask << 12) | (slot << 7) | bits(track.curv_bits, 13, 7)


# CONFIGURATION

class Config:
    """Contents of the lookup and weight SRAMs. Reading a row that was never written is an error."""

    def __init__(self, hidden):
        if not 4 <= hidden <= 8:
            raise ValueError("HIDDEN must be 4 to 8")
        self.hidden = hidden
        self.lookup = {(station, half): {} for station in range(STATIONS) for half in range(2)}
        self.weight = {column: {} for column in list(range(hidden)) + [OUTPUT_COLUMN]}

    def read_lookup(self, station, index):
        return Lookup(self.lookup[(station, 0)][index], self.lookup[(station, 1)][index])

    def read_weights(self, row):
        return [self.weight[column][row] for column in range(self.hidden)], self.weight[OUTPUT_COLUMN][row]

    def ahb_writes(self):
        writes = []
        for (station, half), table in sorted(self.lookup.items()):
            for index, word in sorted(table.items()):
                writes.append((0x2000 | ((2 * station + half) << 10) | (index << 2), word))
        for column, table in sorted(self.weight.items()):
            for row, word in sorted(table.items()):
                base = 0x4000 | (column << 10) | (row << 3)
                writes.append((base, word & 0xFFFFFFFF))
                writes.append((base | 4, word >> 32))
        return writes


# WINDOW TEST AND FEATURES

def residuals(track, stub, lookup):
    dphi = signed(stub.phi - track.phi - lookup.phi_exp, 12)
    deta = stub.eta - track.eta - lookup.eta_exp
    return dphi, deta


def in_window(dphi, deta, lookup):
    return abs(dphi) <= lookup.phi_half and abs(deta) <= lookup.eta_half


def two_nearest(track, stubs, lookup):
    """Slots of the in-window stubs, nearest first, at most two."""
    found = []
    for slot, stub in enumerate(stubs):
        if stub is None:
            continue
        dphi, deta = residuals(track, stub, lookup)
        if in_window(dphi, deta, lookup):
            found.append((abs(dphi), slot))
    found.sort()
    return [slot for _, slot in found[:2]]


def features(track, stub, lookup, station):
    dphi, deta = residuals(track, stub, lookup)
    return [
        sat8((dphi * lookup.phi_recip) >> 8),
        sat8((deta * lookup.eta_recip) >> 8),
        sat8((stub.bend - lookup.bend_exp) >> lookup.bend_shift),
        station * 32,
        signed(bits(track.curv_bits, 13, 6), 8),
        signed(bits(track.eta_bits, 11, 4), 8),
    ]


# NETWORK

def network(feature, hidden_words, out_word, hidden):
    slices = [bits(hidden_words[c], 63, 60) for c in range(4)]
    out_bias = signed((slices[3] << 12) | (slices[2] << 8) | (slices[1] << 4) | slices[0], 16)
    score = out_bias
    activations = []
    for j in range(hidden):
        word = hidden_words[j]
        acc = signed(bits(word, 59, 48), 12) * 16
        for i in range(6):
            acc += feature[i] * signed(bits(word, 8 * i + 7, 8 * i), 8)
        assert -(1 << 17) <= acc < (1 << 17)
        h = 0 if acc <= 0 else min(acc >> 7, 127)
        activations.append(h)
        score += h * signed(bits(out_word, 8 * j + 7, 8 * j), 8)
    assert -(1 << 18) <= score < (1 << 18)
    return score, activations


# EVENT

class Pair:
    def __init__(self, track_slot, station, rank_order, stub_slot, feature, score, rank):
        self.track_slot = track_slot
        self.station = station
        self.k = rank_order
        self.stub_slot = stub_slot
        self.feature = feature
        self.score = score
        self.rank = rank

    @property
    def index(self):
        return 8 * self.track_slot + 2 * self.station + self.k


def better(a, b):
    """True when pair a beats pair b on their shared stub."""
    if a.score != b.score:
        return a.score > b.score
    if a.rank != b.rank:
        return a.rank > b.rank
    return a.track_slot < b.track_slot


class EventResult:
    def __init__(self):
        self.pairs = []
        self.owner = {}
        self.masks = [0] * TRACKS
        self.survivors = []
        self.frame = [0] * FRAME_CYCLES
        self.score_ties = 0
        self.rank_ties = 0
        self.contested = 0
        self.one_station_drops = 0
        self.lost_to_one_station = 0


def score_event(tracks, stubs, config):
    """tracks: 18 words or None; stubs: 4 lists of 8 words or None. Gives the output frame as 49-bit words."""
    result = EventResult()
    decoded = [None if word is None else Track(word) for word in tracks]
    stub_words = [[None if word is None else Stub(word) for word in station] for station in stubs]

    # pairs
    for t, track in enumerate(decoded):
        if track is None:
            continue
        for s in range(STATIONS):
            lookup = config.read_lookup(s, track.lookup_index())
            hidden_words, out_word = config.read_weights(track.weight_row(s))
            for k, j in enumerate(two_nearest(track, stub_words[s], lookup)):
                feature = features(track, stub_words[s][j], lookup, s)
                score, _ = network(feature, hidden_words, out_word, config.hidden)
                result.pairs.append(Pair(t, s, k, j, feature, score, track.rank))

    # stub ownership
    competitors = {}
    for pair in result.pairs:
        competitors.setdefault((pair.station, pair.stub_slot), []).append(pair)
    for key, group in competitors.items():
        best = group[0]
        for pair in group[1:]:
            if better(pair, best):
                best = pair
        result.owner[key] = best.track_slot
        result.masks[best.track_slot] |= 1 << best.station
        if len(group) > 1:
            result.contested += 1
            tied = [pair for pair in group if pair.score == best.score]
            if len(tied) > 1:
                if sum(1 for pair in tied if pair.rank == best.rank) > 1:
                    result.rank_ties += 1
                else:
                    result.score_ties += 1

    # station count and output frame
    stations_with_pairs = [0] * TRACKS
    for pair in result.pairs:
        stations_with_pairs[pair.track_slot] |= 1 << pair.station
    for t, track in enumerate(decoded):
        if track is None:
            continue
        count = bin(result.masks[t]).count("1")
        if count >= 2:
            result.survivors.append(t)
        elif count == 1:
            result.one_station_drops += 1
            if bin(stations_with_pairs[t]).count("1") >= 2:
                result.lost_to_one_station += 1
    for position, t in enumerate(result.survivors):
        result.frame[position] = (1 << 48) | candidate_word(decoded[t], result.masks[t], t)
    return result


# FRAME RULES

class Cycle:
    """Input ports in one core cycle. stubs holds four (valid, sof, data) tuples."""

    def __init__(self, trk_valid=0, trk_sof=0, trk_data=0, stubs=None):
        self.trk_valid = trk_valid
        self.trk_sof = trk_sof
        self.trk_data = trk_data
        self.stubs = list(stubs) if stubs else [(0, 0, 0)] * STATIONS

    def pack(self):
        word = (self.trk_valid << 183) | (self.trk_sof << 182) | (self.trk_data << 136)
        for n, (valid, sof, data) in enumerate(self.stubs):
            word |= ((valid << 33) | (sof << 32) | data) << (102 - 34 * n)
        return word

    @classmethod
    def unpack(cls, word):
        stubs = []
        for n in range(STATIONS):
            field = bits(word, 135 - 34 * n, 102 - 34 * n)
            stubs.append((field >> 33, (field >> 32) & 1, field & 0xFFFFFFFF))
        return cls(bits(word, 183, 183), bits(word, 182, 182), bits(word, 181, 136), stubs)


class Event:
    def __init__(self, start):
        self.start = start
        self.tracks = [None] * TRACKS
        self.stubs = [[None] * STUBS for _ in range(STATIONS)]
        self.stations = [False] * STATIONS
        self.closed = False
        self.result = None


class Counters:
    def __init__(self):
        self.values = {"events": 0, "overruns": 0, "sof_errors": 0, "stray": 0}

    def count(self, name, amount=1):
        self.values[name] = min(COUNTER_MAX, self.values[name] + amount)

    def as_list(self):
        return [self.values[name] for name in ("events", "overruns", "sof_errors", "stray")]


def run_frames(cycles, run=None, mask=None):
    """Applies the frame rules to a list of Cycle. run and mask, if given, hold the core's run bit and the
    STATION_MASK value per cycle."""
    counters = Counters()
    events = []
    current = None
    last_start = None
    for c, port in enumerate(cycles):
        run_set = True if run is None else bool(run[c])
        masked = [bool((0 if mask is None else mask[c]) >> n & 1) for n in range(STATIONS)]

        # start acceptance
        accepted = False
        if port.trk_sof and run_set:
            if last_start is None or c - last_start >= EVENT_INTERVAL:
                accepted = True
            else:
                counters.count("overruns")
                if current is not None:
                    current.closed = True
        if accepted:
            counters.count("events")
            current = Event(c)
            events.append(current)
            last_start = c
            for n, (_, sof, _) in enumerate(port.stubs):
                current.stations[n] = bool(sof) and not masked[n]
                if not sof and not masked[n]:
                    counters.count("sof_errors")
        elif not port.trk_sof:
            for n, (_, sof, _) in enumerate(port.stubs):
                if sof and not masked[n]:
                    counters.count("sof_errors")

        # windows
        open_event = current if current is not None and not current.closed else None
        frame_cycle = c - open_event.start if open_event else None
        if port.trk_valid:
            if open_event and frame_cycle < TRACKS:
                open_event.tracks[frame_cycle] = port.trk_data
            else:
                counters.count("stray")
        for n, (valid, _, data) in enumerate(port.stubs):
            if not valid or masked[n]:
                continue
            if open_event and open_event.stations[n] and frame_cycle < STUBS:
                open_event.stubs[n][frame_cycle] = data
            else:
                counters.count("stray")
    return events, counters


def run_model(cycles, config, run=None, mask=None):
    events, counters = run_frames(cycles, run, mask)
    for event in events:
        event.result = score_event(event.tracks, event.stubs, config)
    return events, counters


# CORE REGISTERS

class StationMask:
    """STATION_MASK: bit s takes station s out of every event. It changes only between events."""

    def __init__(self):
        self.value = 0

    def write(self, data, run_core, in_flight):
        if run_core or in_flight:
            return ERROR
        self.value = data & 0xF
        return OKAY

    def read(self):
        return OKAY, self.value

    def core_reset(self):
        self.value = 0


# SELF-TEST

def self_test(inject_fault=False):
    failures = []
    passed = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))
        else:
            passed.append(name)

    def plain_lookup(**fields):
        values = dict(phi_exp=0, eta_exp=0, bend_exp=0, bend_shift=0, phi_half=100, eta_half=50, phi_recip=128, eta_recip=255)
        values.update(fields)
        return Lookup(*lookup_words(**values))

    # window edges and phi wrap
    lookup = plain_lookup(phi_exp=-20, eta_exp=5)
    track = Track(track_word(1, 1, 100, 4090, 0))
    check("window phi edge inside", in_window(*residuals(track, Stub(stub_word((4090 - 20 + 100) % 4096, 105, 0)), lookup), lookup), True)
    check("window phi edge outside", in_window(*residuals(track, Stub(stub_word((4090 - 20 + 101) % 4096, 105, 0)), lookup), lookup), False)
    check("window phi low edge", in_window(*residuals(track, Stub(stub_word(4090 - 20 - 100, 105, 0)), lookup), lookup), True)
    check("window phi low outside", in_window(*residuals(track, Stub(stub_word(4090 - 20 - 101, 105, 0)), lookup), lookup), False)
    check("phi wrap residual", residuals(track, Stub(stub_word(5, 105, 0)), lookup)[0], 11 + 20)
    check("window eta edge", in_window(*residuals(track, Stub(stub_word(4070, 155, 0)), lookup), lookup), True)
    check("window eta outside", in_window(*residuals(track, Stub(stub_word(4070, 156, 0)), lookup), lookup), False)
    check("window eta below", in_window(*residuals(track, Stub(stub_word(4070, 54, 0)), lookup), lookup), False)
    check("phi residual half turn", residuals(Track(track_word(0, 0, 0, 0, 0)), Stub(stub_word(2048, 0, 0)), plain_lookup())[0], -2048)

    # two nearest, ties to the lower slot
    lookup = plain_lookup()
    track = Track(track_word(0, 0, 0, 1000, 0))
    stubs = [Stub(stub_word(1000 + d, 0, 0)) if d is not None else None for d in (5, None, -3, 3, 200, 1, -1)] + [None]
    check("two nearest order", two_nearest(track, stubs, lookup), [5, 6])
    stubs[5] = stubs[6] = None
    check("two nearest equal distance", two_nearest(track, stubs, lookup), [2, 3])
    check("one in window", two_nearest(track, [stubs[0], stubs[4]], lookup), [0])
    check("none in window", two_nearest(track, [stubs[4]], lookup), [])

    # features by hand
    lookup = plain_lookup(phi_exp=10, eta_exp=-4, bend_exp=20, bend_shift=2, phi_half=200, eta_half=200, phi_recip=162, eta_recip=200)
    track = Track(track_word(5, 17, -300, 500, -4000))
    stub = Stub(stub_word(500 + 10 + 37, -300 - 4 - 51, -35))
    # dphi 37 * 162 = 5994, >>8 = 23; deta -51 * 200 = -10200, >>8 = -40 (floor of -39.84)
    # bend (-35 - 20) = -55, >>2 = -14 (floor of -13.75); curv -4000 = 0x3060, [13:6] = 0xC1 = -63; eta -300 = 0xED4, [11:4] = 0xED = -19
    check("features", features(track, stub, lookup, 2), [23, -40, -14, 64, -63, -19])
    stub = Stub(stub_word(500 + 10 - 190, -300 - 4 + 190, 127))
    check("features saturate", features(track, stub, lookup, 3)[:4], [-121, 127, 26, 96])
    stub = Stub(stub_word(500 + 10 - 1, -300 - 4, 20))
    check("floor of small negative", features(track, stub, lookup, 0)[:3], [-1, 0, 0])

    # network by hand
    hidden_words = [hidden_word([1, 0, 0, 0, 0, 0], 0, 0x2), hidden_word([0, 2, 0, 0, 0, 0], -1, 0x1),
                    hidden_word([-1, -1, 0, 0, 0, 0], 100, 0xF), hidden_word([127, 127, 127, 127, 127, 127], 2047, 0xF),
                    hidden_word([0] * 6, 0, 0xA)]
    out_word = output_word([3, -2, 1, 100, 90])
    feature = [127, 100, 0, 0, 0, 0]
    # acc: 127 -> h 0; 200 - 16 = 184 -> h 1; -227 + 1600 = 1373 -> h 10; 28829 + 32752 -> h 127; 0 -> h 0
    # out bias {F, F, 1, 2} = 0xFF12 = -238; score = 0 - 2 + 10 + 12700 + 0 - 238
    score, activations = network(feature, hidden_words, out_word, 5)
    check("activations", activations, [0, 1, 10, 127, 0])
    check("score", score, 12470)
    large = [hidden_word([0] * 6, 512, 0) for _ in range(6)]
    check("large score", network([0] * 6, large, output_word([90] * 6), 6)[0], 34560)
    negative = [hidden_word([0] * 6, 2047, 0x8 if c == 3 else 0) for c in range(8)]
    check("most negative score", network([0] * 6, negative, output_word([-128] * 8), 8)[0], -162816)

    # tie rules and station drop
    config = Config(4)
    for s in range(STATIONS):
        word_a, word_b = lookup_words(0, 0, 0, 0, 100, 100, 255, 255)
        config.lookup[(s, 0)][0] = word_a
        config.lookup[(s, 1)][0] = word_b
        for row in (s << 5, (s << 5) | 1):
            # score = (100 * f0 + 1024) >>> 7, so equal residuals give equal scores
            config.weight[0][row] = hidden_word([100, 0, 0, 0, 0, 0], 64, 0)
            for c in range(1, 4):
                config.weight[c][row] = hidden_word([0] * 6, 0, 0)
            config.weight[OUTPUT_COLUMN][row] = output_word([1, 0, 0, 0])
    tracks = [None] * TRACKS
    tracks[0] = track_word(2, 3, 0, 1000, 0)       # rank 0x43
    tracks[1] = track_word(2, 4, 0, 1000, 0)       # same kinematics, higher rank
    tracks[2] = track_word(2, 4, 0, 1000, 0)       # same as slot 1
    tracks[3] = track_word(7, 31, 0, 3000, 0)      # alone in stations 0 and 1
    tracks[4] = track_word(7, 31, 0, 2000, 0)      # one station only
    stubs = [[None] * STUBS for _ in range(STATIONS)]
    stubs[0][0] = stub_word(1010, 0, 0)
    stubs[1][3] = stub_word(1040, 0, 0)
    stubs[0][1] = stub_word(3010, 0, 0)
    stubs[1][1] = stub_word(3010, 0, 0)
    stubs[2][7] = stub_word(2010, 0, 0)
    result = score_event(tracks, stubs, config)
    check("owner of equal score, higher rank", result.owner[(0, 0)], 1)
    check("owner of equal score, equal rank", result.owner[(1, 3)], 1)
    check("masks", result.masks[:5], [0, 0x3, 0, 0x3, 0x4])
    check("survivors", result.survivors, [1, 3])
    check("ties", (result.score_ties, result.rank_ties), (0, 2))
    frame = [0] * FRAME_CYCLES
    frame[0] = (1 << 48) | (0x44 << 40) | (1000 << 28) | (0x3 << 12) | (1 << 7)
    frame[1] = (1 << 48) | (0xFF << 40) | (3000 << 28) | (0x3 << 12) | (3 << 7)
    check("frame", result.frame, frame)
    check("pair count", len(result.pairs), 9)

    # a higher score beats a higher rank, and a dropped owner keeps its stub
    tracks[5] = track_word(0, 0, 0, 930, 0)
    result = score_event(tracks, stubs, config)
    check("score beats rank", result.owner[(0, 0)], 5)
    check("dropped owner keeps stub", result.survivors, [3])

    # frame rules
    def start(valid=1, stations=(1, 1, 1, 1)):
        return Cycle(valid, 1, tracks[1], [(1, sof, stubs[0][0] or 0) for sof in stations])

    cycles = [Cycle() for _ in range(420)]
    cycles[2] = start(stations=(1, 0, 1, 1))       # accepted, station 1 missing
    cycles[3] = Cycle(1, 0, tracks[3], [(1, 1, 5), (1, 1, 6), (0, 0, 0), (0, 1, 0)])
    cycles[7] = start()                            # overrun at frame cycle 5
    cycles[8] = Cycle(1, 0, 0, [(1, 0, 0)] * 4)
    cycles[152] = start(valid=0)                   # accepted at 150
    cycles[169] = Cycle(1, 0, tracks[2], [(1, 0, 1)] * 4)
    cycles[170] = Cycle(1, 0, tracks[2], [(0, 0, 0)] * 4)
    cycles[301] = start()                          # overrun at 149
    cycles[302] = start()                          # accepted at 150
    events, counters = run_frames(cycles)
    check("accepted starts", [event.start for event in events], [2, 152, 302])
    check("event 0 tracks", [t for t, word in enumerate(events[0].tracks) if word is not None], [0, 1])
    check("event 0 stations", [[j for j, word in enumerate(station) if word is not None] for station in events[0].stubs],
          [[0, 1], [], [0], [0]])
    check("event 1 tracks", [t for t, word in enumerate(events[1].tracks) if word is not None], [17])
    check("event 1 stubs", [j for j, word in enumerate(events[1].stubs[0]) if word is not None], [0])
    # stray: station 1 at 2 and 3 (no window); track and 4 stubs at 7, 8 and 301; 4 stubs at 169; track at 170
    # sof errors: station 1 missing at 2; misaligned stations 0, 1 and 3 at 3, where station 0 keeps its word
    check("counters", counters.as_list(), [3, 2, 4, 2 + 3 * 5 + 4 + 1])
    events, counters = run_frames(cycles, [0 if c == 152 else 1 for c in range(len(cycles))])
    check("start refused while run is clear", ([event.start for event in events], counters.as_list()[:3]), ([2, 301], [2, 2, 4]))

    # station mask register
    register = StationMask()
    check("mask reset value", register.read(), (OKAY, 0))
    check("mask write", (register.write(0xFFFFFFF5, False, False), register.read()), (OKAY, (OKAY, 0x5)))
    check("mask write while run is set", (register.write(0x3, True, False), register.read()), (ERROR, (OKAY, 0x5)))
    check("mask write in flight", (register.write(0x3, False, True), register.read()), (ERROR, (OKAY, 0x5)))
    register.core_reset()
    check("mask after a core reset", register.read(), (OKAY, 0))

    # a masked station: no words stored, its missing and misaligned starts and strays not counted
    cycles = [Cycle() for _ in range(200)]
    cycles[0] = Cycle(1, 1, tracks[3], [(1, 1, 10), (1, 0, 11), (1, 1, 12), (1, 1, 13)])
    cycles[1] = Cycle(0, 0, 0, [(1, 0, 20), (1, 1, 21), (1, 0, 22), (0, 0, 0)])
    cycles[20] = Cycle(0, 0, 0, [(0, 0, 0), (1, 0, 31), (1, 0, 32), (0, 0, 0)])

    def stored(mask):
        events, counters = run_frames(cycles, mask=[mask] * len(cycles))
        slots = [[j for j, word in enumerate(station) if word is not None] for station in events[0].stubs]
        return slots, counters.as_list()

    # unmasked: station 1 misses its start at 0 and is misaligned at 1; its words at 0, 1, 20 and station 2's at 20 are stray
    check("no station masked", stored(0x0), ([[0, 1], [], [0, 1], [0]], [1, 0, 2, 4]))
    check("station 1 masked", stored(0x2), ([[0, 1], [], [0, 1], [0]], [1, 0, 0, 1]))
    check("stations 0 and 2 masked", stored(0x5), ([[], [], [], [0]], [1, 0, 2, 3]))
    check("every station masked", stored(0xF), ([[], [], [], []], [1, 0, 0, 0]))

    # the two-station rule counts the stations left in
    cycles = [Cycle() for _ in range(160)]
    for t, word in enumerate(tracks):
        cycles[t].trk_valid, cycles[t].trk_data = (0, 0) if word is None else (1, word)
    cycles[0].trk_sof = 1
    for j in range(STUBS):
        cycles[j].stubs = [(0 if stubs[n][j] is None else 1, 1 if j == 0 else 0, stubs[n][j] or 0) for n in range(STATIONS)]
    outcome = {}
    for mask in (0x0, 0x2, 0x4):
        events, _ = run_model(cycles, config, mask=[mask] * len(cycles))
        outcome[mask] = (events[0].result.survivors, events[0].result.masks[3], events[0].result.frame)
    check("survivors by mask", [outcome[mask][:2] for mask in (0x0, 0x2, 0x4)], [([3], 0x3), ([], 0x1), ([3], 0x3)])
    check("frame with an unused station masked", outcome[0x4][2], outcome[0x0][2])

    # stimulus word layout
    port = Cycle(1, 0, 0x2AAAAAAAAAAA, [(1, 1, 0x12345678), (0, 1, 0), (1, 0, 0xFFFFFFFF), (0, 0, 0xDEADBEEF)])
    check("stimulus pack", "%046x" % port.pack(), "aaaaaaaaaaaac48d159e100000000bfffffffcdeadbeef")
    again = Cycle.unpack(port.pack())
    check("stimulus unpack", (again.trk_valid, again.trk_sof, again.trk_data, again.stubs),
          (port.trk_valid, port.trk_sof, port.trk_data, port.stubs))

    if inject_fault:
        check("deliberately wrong expectation", two_nearest(Track(track_word(0, 0, 0, 1000, 0)),
                                                            [Stub(stub_word(1003, 0, 0)), Stub(stub_word(997, 0, 0))],
                                                            plain_lookup()), [1, 0])
    return len(passed), failures


def main(argv):
    if "--self-test" in argv:
        passed, failures = self_test(inject_fault="--inject-fault" in argv)
        for failure in failures:
            print("FAIL " + failure)
        print("self-test: %d passed, %d failed" % (passed, len(failures)))
        return 1 if failures else 0
    print("usage: tmc_model.py --self-test [--inject-fault]")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

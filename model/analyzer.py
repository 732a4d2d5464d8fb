# ==============================================================================
# analyzer.py
# Lane, burst, histogram and trigger statistics
# ==============================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LANES                   = 16
SYMBOLS_PER_LANE_ROUND  = 8
BINS                    = 16
INTERVALS               = 16
HISTOGRAMS              = 4
COUNT_MASK              = (1 << 48) - 1
COUNTER_MASK            = (1 << 32) - 1
SEQ_MASK                = 0xFFFF

HIST_CORRECTED          = 0
HIST_SYMBOLS            = 1
HIST_BITS               = 2
HIST_BURSTS             = 3

CAUSE_SYMBOLS           = 0
CAUSE_UNCORRECTABLE     = 1
CAUSE_INTERVAL          = 2
CAUSE_BURST             = 3

KIND_DECODED            = "decoded"
KIND_FRAMING            = "framing"
KIND_DROPPED            = "dropped"


# ------------------------------------------------------------------------------
# Codeword result
# ------------------------------------------------------------------------------

@dataclass
class Result:
    seq: int
    kind: str = KIND_DECODED
    uncorrectable: bool = False
    errors: list = field(default_factory=list)


@dataclass
class Figures:
    symbols: int = 0
    bit_errors: int = 0
    longest_burst: int = 0
    lane_map: int = 0
    bursts: list = field(default_factory=list)
    lane_symbols: list = field(default_factory=lambda: [0] * LANES)
    lane_bits: list = field(default_factory=lambda: [0] * LANES)


# ------------------------------------------------------------------------------
# Per-codeword figures
# ------------------------------------------------------------------------------

def lane_of(position, ab_select):
    round_index = position // SYMBOLS_PER_LANE_ROUND
    slot = position % SYMBOLS_PER_LANE_ROUND
    return 2 * slot + ((round_index % 2) ^ ab_select)


def popcount(value):
    return bin(value).count("1")


def burst_lengths(positions):
    lengths = []
    previous = None
    for position in sorted(positions):
        if previous is not None and position == previous + 1:
            lengths[-1] += 1
        else:
            lengths.append(1)
        previous = position
    return lengths


def codeword_figures(result, ab_select):
    figures = Figures()
    if result.kind != KIND_DECODED or result.uncorrectable:
        return figures

    for position, value in result.errors:
        lane = lane_of(position, ab_select)
        bits = popcount(value)
        figures.symbols += 1
        figures.bit_errors += bits
        figures.lane_symbols[lane] += 1
        figures.lane_bits[lane] += bits
        figures.lane_map |= 1 << lane

    figures.bursts = burst_lengths([position for position, _ in result.errors])
    figures.longest_burst = max(figures.bursts, default=0)
    return figures


def summary_word(result, figures, interval, causes):
    word = result.seq & SEQ_MASK
    word |= figures.symbols << 16
    word |= int(result.kind == KIND_DECODED and result.uncorrectable) << 21
    word |= int(result.kind == KIND_FRAMING) << 22
    word |= int(result.kind == KIND_DROPPED) << 23
    word |= figures.bit_errors << 24
    word |= interval << 32
    word |= figures.longest_burst << 36
    word |= figures.lane_map << 40
    word |= causes << 56
    return word


# ------------------------------------------------------------------------------
# Statistics partition
# ------------------------------------------------------------------------------

class Analyzer:

    def __init__(self):
        self.reset()

    def reset(self):
        # Configuration registers
        self.armed           = False
        self.ab_select       = 0
        self.interval_length = 0
        self.trig_enable     = 0
        self.th_symbols      = 0
        self.th_interval     = 0
        self.th_burst        = 0

        # Counters and trigger state
        self.codewords       = 0
        self.uncorrectable   = 0
        self.framing         = 0
        self.dropped         = 0
        self.sticky_causes   = 0
        self.capture_active  = False
        self.capture_seq     = 0
        self.freezes         = []

        # Intervals and histograms
        self.interval            = 0
        self.interval_codewords  = 0
        self.interval_symbols    = 0
        self.interval_fired      = False

        # The SRAM content is unknown at power-up. Words of intervals not yet
        # entered are held at zero, which matches a testbench that clears
        # them over the ring first.
        self.histograms = [[[0] * BINS for _ in range(INTERVALS)]
                           for _ in range(HISTOGRAMS)]
        self.enter_interval(0)

    # --------------------------------------------------------------------------
    # Intervals
    # --------------------------------------------------------------------------

    def enter_interval(self, interval):
        self.interval = interval
        self.interval_codewords = 0
        self.interval_symbols = 0
        self.interval_fired = False

        # The first sweep write of a new interval replaces the word, so the
        # new interval starts from zero.
        for sram in range(HISTOGRAMS):
            self.histograms[sram][interval] = [0] * BINS

    def advance_interval(self):
        self.enter_interval((self.interval + 1) % INTERVALS)

    # --------------------------------------------------------------------------
    # Histogram words
    # --------------------------------------------------------------------------

    def add_count(self, sram, bin_index, amount):
        row = self.histograms[sram][self.interval]
        row[bin_index] = (row[bin_index] + amount) & COUNT_MASK

    def histogram_word(self, sram, interval, bin_index):
        return self.histograms[sram][interval][bin_index]

    def write_histogram_word(self, sram, interval, bin_index, value):
        self.histograms[sram][interval][bin_index] = value & COUNT_MASK

    def histogram_words(self):
        return [self.histograms[sram][interval][bin_index]
                for sram in range(HISTOGRAMS)
                for interval in range(INTERVALS)
                for bin_index in range(BINS)]

    def record_histograms(self, result, figures):
        if result.kind != KIND_DECODED:
            return
        if result.uncorrectable:
            self.add_count(HIST_BURSTS, 0, 1)
            return

        self.add_count(HIST_CORRECTED, figures.symbols, 1)
        for lane in range(LANES):
            self.add_count(HIST_SYMBOLS, lane, figures.lane_symbols[lane])
            self.add_count(HIST_BITS, lane, figures.lane_bits[lane])
        for length in figures.bursts:
            self.add_count(HIST_BURSTS, length, 1)

    # --------------------------------------------------------------------------
    # Triggers
    # --------------------------------------------------------------------------

    def cause_enabled(self, cause):
        return self.armed and (self.trig_enable >> cause) & 1 == 1

    def trigger_causes(self, result, figures, symbols_before):
        causes = 0
        uncorrectable = result.kind == KIND_DECODED and result.uncorrectable

        if self.cause_enabled(CAUSE_SYMBOLS):
            if self.th_symbols != 0 and figures.symbols >= self.th_symbols:
                causes |= 1 << CAUSE_SYMBOLS

        if self.cause_enabled(CAUSE_UNCORRECTABLE) and uncorrectable:
            causes |= 1 << CAUSE_UNCORRECTABLE

        # Fires on the codeword that takes the interval count from below the
        # threshold to or past it, and not again in that interval even where
        # TH_INTERVAL is raised after it.
        if self.cause_enabled(CAUSE_INTERVAL) and not self.interval_fired:
            if symbols_before < self.th_interval <= self.interval_symbols:
                causes |= 1 << CAUSE_INTERVAL
                self.interval_fired = True

        if self.cause_enabled(CAUSE_BURST):
            if self.th_burst != 0 and figures.longest_burst >= self.th_burst:
                causes |= 1 << CAUSE_BURST

        return causes

    def fire(self, seq, causes):
        self.sticky_causes |= causes
        if causes and not self.capture_active:
            self.capture_active = True
            self.capture_seq = seq & SEQ_MASK
            self.freezes.append(seq & SEQ_MASK)

    def release(self):
        self.capture_active = False

    def clear_status(self, mask):
        self.sticky_causes &= ~mask & 0xF

    # --------------------------------------------------------------------------
    # Counters
    # --------------------------------------------------------------------------

    def count_result(self, result):
        self.codewords = (self.codewords + 1) & COUNTER_MASK
        if result.kind == KIND_FRAMING:
            self.framing = (self.framing + 1) & COUNTER_MASK
        elif result.kind == KIND_DROPPED:
            self.dropped = (self.dropped + 1) & COUNTER_MASK
        elif result.uncorrectable:
            self.uncorrectable = (self.uncorrectable + 1) & COUNTER_MASK

    # --------------------------------------------------------------------------
    # Merge
    # --------------------------------------------------------------------------

    def merge(self, result):
        figures = codeword_figures(result, self.ab_select)
        interval = self.interval

        self.record_histograms(result, figures)
        symbols_before = self.interval_symbols
        self.interval_symbols += figures.symbols

        causes = self.trigger_causes(result, figures, symbols_before)
        self.fire(result.seq, causes)
        self.count_result(result)
        word = summary_word(result, figures, interval, causes)

        self.interval_codewords += 1
        if self.interval_length != 0 and self.interval_codewords >= self.interval_length:
            self.advance_interval()

        return word

# Earwig-VPF reference model

from dataclasses import dataclass, field
from functools import lru_cache

try:
    from .gen_pq_tables import eotf_table, oetf_knots, oetf_direct
except ImportError:
    from gen_pq_tables import eotf_table, oetf_knots, oetf_direct

CODE_MAX = 1023
LINEAR_MAX = 262143
GAIN_ONE = 4096
GAIN_MAX = 65535
BINS = 256
TILE_BYTES = 128
TILE_ROW_BYTES = 32
BEAT_BYTES = 16

# register offsets
ID = 0x000
CTRL = 0x004
COMMIT = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
AXI_ATTR = 0x018
PLANE_SIZE = 0x020
STRIDE = 0x024
LUMA_BASE_LO = 0x028
LUMA_BASE_HI = 0x02C
CHROMA_BASE_LO = 0x030
CHROMA_BASE_HI = 0x034
WINDOW = (0x040, 0x044)
CSC_COEF = 0x050
CSC_IN_OFFSET = 0x074
CSC_OUT_OFFSET = 0x080
ANCHOR = 0x090
BLEND = 0x0B4
LIMITS = 0x0B8
QUANTILE = 0x100

# IRQ_STATUS bits
FABRIC_ERROR = 1 << 0
UNDERRUN0 = 1 << 1
UNDERRUN1 = 1 << 2
CURVE_LATE = 1 << 3
CORE_RESET = 1 << 4
COMMIT_DONE = 1 << 5
FRAME_START = 1 << 6

BT2020_LIMITED_TO_FULL = ((4783, 0, 6896), (4783, -770, -2672), (4783, 8799, 0))


def clamp(value, low, high):
    return max(low, min(value, high))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Configuration

@dataclass
class Config:
    segments: int = 16
    enable: int = 0
    pipe_enable: list = field(default_factory=lambda: [0, 0])
    axi_cache: int = 3
    axi_prot: int = 0
    axi_qos: int = 0
    plane_width: int = 3840
    plane_height: int = 2160
    stride: int = 30720
    luma_base: int = 0
    chroma_base: int = 0
    window_x: list = field(default_factory=lambda: [0, 0])
    window_width: list = field(default_factory=lambda: [3840, 3840])
    csc_coef: list = field(default_factory=lambda: [list(row) for row in BT2020_LIMITED_TO_FULL])
    csc_in_offset: list = field(default_factory=lambda: [-64, -512, -512])
    csc_out_offset: list = field(default_factory=lambda: [0, 0, 0])
    anchor: list = field(default_factory=lambda: [min(128 * k, CODE_MAX) for k in range(9)])
    blend: int = 128
    brighten_step: int = 16
    darken_step: int = 16
    # Entry i holds QUANTILE_i for i = 1 to segments - 1. Entry 0 is no
    # register and stays 0, so that H_0 = 0 follows from the same formula.
    quantile: list = None

    def __post_init__(self):
        if not 12 <= self.segments <= 32:
            raise ValueError(f"segments {self.segments} outside 12 to 32")
        if self.quantile is None:
            self.quantile = [(65536 * i) // self.segments for i in range(self.segments)]

    @property
    def chroma_height(self):
        return self.plane_height // 2

    def check_geometry(self):
        """Raise ValueError for a plane or window geometry that the block does not support."""
        width = self.plane_width
        height = self.plane_height
        problems = []
        if width % 16 or not 64 <= width <= 7680:
            problems.append(f"plane width {width}")
        if height % 4 or not 8 <= height <= 4320:
            problems.append(f"plane height {height}")
        if self.stride % TILE_BYTES or self.stride < 8 * width:
            problems.append(f"stride {self.stride}")
        if self.luma_base % TILE_BYTES or self.chroma_base % TILE_BYTES:
            problems.append("base alignment")
        for pipe in range(2):
            x0 = self.window_x[pipe]
            ww = self.window_width[pipe]
            if x0 % 16 or ww % 16 or ww < 32 or x0 + ww > width:
                problems.append(f"window {pipe} at {x0} width {ww}")
        if problems:
            raise ValueError("invalid geometry: " + ", ".join(problems))


def register_writes(cfg):
    """Return (offset, value) for every staging register, in address order, without the COMMIT write."""
    writes = [
        (CTRL, (cfg.enable & 1) | (cfg.pipe_enable[0] & 1) << 1 | (cfg.pipe_enable[1] & 1) << 2),
        (AXI_ATTR, (cfg.axi_cache & 0xF) | (cfg.axi_prot & 0x7) << 4 | (cfg.axi_qos & 0xF) << 8),
        (PLANE_SIZE, (cfg.plane_width & 0x1FFF) | (cfg.plane_height & 0x1FFF) << 16),
        (STRIDE, cfg.stride & 0xFFFFF),
        (LUMA_BASE_LO, cfg.luma_base & 0xFFFFFFFF),
        (LUMA_BASE_HI, (cfg.luma_base >> 32) & 0xFF),
        (CHROMA_BASE_LO, cfg.chroma_base & 0xFFFFFFFF),
        (CHROMA_BASE_HI, (cfg.chroma_base >> 32) & 0xFF),
    ]
    for pipe in range(2):
        writes.append((WINDOW[pipe], (cfg.window_x[pipe] & 0x1FFF) | (cfg.window_width[pipe] & 0x1FFF) << 16))
    for j in range(3):
        for k in range(3):
            writes.append((CSC_COEF + 4 * (3 * j + k), cfg.csc_coef[j][k] & 0xFFFF))
    for k in range(3):
        writes.append((CSC_IN_OFFSET + 4 * k, cfg.csc_in_offset[k] & 0x7FF))
    for j in range(3):
        writes.append((CSC_OUT_OFFSET + 4 * j, cfg.csc_out_offset[j] & 0x7FF))
    for k in range(9):
        writes.append((ANCHOR + 4 * k, cfg.anchor[k] & 0x3FF))
    writes.append((BLEND, cfg.blend & 0x1FF))
    writes.append((LIMITS, (cfg.brighten_step & 0x3FF) | (cfg.darken_step & 0x3FF) << 16))
    for i in range(1, cfg.segments):
        writes.append((QUANTILE + 4 * (i - 1), cfg.quantile[i] & 0xFFFF))
    return writes


def config_from_registers(values, segments):
    """Decode a dict offset -> value of staging registers into a Config."""
    cfg = Config(segments=segments)
    ctrl = values[CTRL]
    cfg.enable = ctrl & 1
    cfg.pipe_enable = [(ctrl >> 1) & 1, (ctrl >> 2) & 1]
    attr = values[AXI_ATTR]
    cfg.axi_cache = attr & 0xF
    cfg.axi_prot = (attr >> 4) & 0x7
    cfg.axi_qos = (attr >> 8) & 0xF
    cfg.plane_width = values[PLANE_SIZE] & 0x1FFF
    cfg.plane_height = (values[PLANE_SIZE] >> 16) & 0x1FFF
    cfg.stride = values[STRIDE] & 0xFFFFF
    cfg.luma_base = (values[LUMA_BASE_HI] & 0xFF) << 32 | values[LUMA_BASE_LO]
    cfg.chroma_base = (values[CHROMA_BASE_HI] & 0xFF) << 32 | values[CHROMA_BASE_LO]
    cfg.window_x = [values[WINDOW[pipe]] & 0x1FFF for pipe in range(2)]
    cfg.window_width = [(values[WINDOW[pipe]] >> 16) & 0x1FFF for pipe in range(2)]
    cfg.csc_coef = [[to_signed(values[CSC_COEF + 4 * (3 * j + k)], 16) for k in range(3)] for j in range(3)]
    cfg.csc_in_offset = [to_signed(values[CSC_IN_OFFSET + 4 * k], 11) for k in range(3)]
    cfg.csc_out_offset = [to_signed(values[CSC_OUT_OFFSET + 4 * j], 11) for j in range(3)]
    cfg.anchor = [values[ANCHOR + 4 * k] & 0x3FF for k in range(9)]
    cfg.blend = values[BLEND] & 0x1FF
    cfg.brighten_step = values[LIMITS] & 0x3FF
    cfg.darken_step = (values[LIMITS] >> 16) & 0x3FF
    cfg.quantile = [0] + [values[QUANTILE + 4 * (i - 1)] & 0xFFFF for i in range(1, segments)]
    return cfg


def reset_register_values(segments):
    """Return offset -> value read after hresetn for every mapped register.

    STATUS and IRQ_STATUS hold these values only while the core is out of
    reset, disabled and has seen no frame start since the fabric reset.
    """
    values = {
        ID: 0x56460100 | segments,
        COMMIT: 0,
        STATUS: 0,
        IRQ_STATUS: 0,
        IRQ_ENABLE: 0,
    }
    values.update(register_writes(Config(segments=segments)))
    return values


# Pixel arithmetic

def chroma_vertical(near, far):
    return (3 * near + far + 2) >> 2


def chroma_horizontal(taps4):
    t0, t1, t2, t3 = taps4
    return clamp((-t0 + 9 * t1 + 9 * t2 - t3 + 8) >> 4, 0, CODE_MAX)


def csc(y, cb, cr, cfg):
    """Return (R', G', B') of one pixel through the matrix of cfg."""
    inputs = (y, cb, cr)
    shifted = [inputs[k] + cfg.csc_in_offset[k] for k in range(3)]
    result = []
    for j in range(3):
        accumulator = sum(cfg.csc_coef[j][k] * shifted[k] for k in range(3))
        result.append(clamp(((accumulator + 2048) >> 12) + cfg.csc_out_offset[j], 0, CODE_MAX))
    return tuple(result)


@lru_cache(maxsize=None)
def _eotf_codes():
    table = eotf_table()
    codes = []
    for code in range(CODE_MAX + 1):
        k = code >> 4
        fraction = code & 15
        codes.append(table[k] + (((table[k + 1] - table[k]) * fraction + 8) >> 4))
    return tuple(codes)


def eotf(code):
    """Return the 18-bit linear value of a 10-bit PQ code."""
    return _eotf_codes()[code]


def oetf(linear):
    """Return the 10-bit PQ code of an 18-bit linear value."""
    if linear < 8:
        return oetf_direct()[linear]
    knots = oetf_knots()
    shift = linear.bit_length() - 4
    index = 8 * shift + ((linear >> shift) & 7)
    remainder = linear & ((1 << shift) - 1)
    half = (1 << (shift - 1)) if shift > 0 else 0
    return knots[index] + (((knots[index + 1] - knots[index]) * remainder + half) >> shift)


def apply_gain(linear, gain):
    return min((linear * gain + 2048) >> 12, LINEAR_MAX)


# Tone curve

@dataclass
class Curve:
    segments: int
    x: list
    gain: list
    slope: list
    level: list

    @classmethod
    def identity(cls, segments):
        starts = [4 * ((512 * i + segments) // (2 * segments)) for i in range(segments)]
        levels = [min(start, CODE_MAX) for start in starts] + [CODE_MAX]
        return cls(segments, starts, [GAIN_ONE] * segments, [0] * segments, levels)

    def copy(self):
        return Curve(self.segments, list(self.x), list(self.gain), list(self.slope), list(self.level))


def segment_index(m, curve):
    return sum(1 for j in range(1, curve.segments) if curve.x[j] <= m)


def curve_gain(m, curve):
    i = segment_index(m, curve)
    return clamp(curve.gain[i] + ((curve.slope[i] * (m - curve.x[i]) + 512) >> 10), 0, GAIN_MAX)


def tone_map(r, g, b, curve):
    """Return the re-encoded (R', G', B') and the histogram bin of one pixel after the matrix."""
    m = max(r, g, b)
    gain = curve_gain(m, curve)
    mapped = tuple(oetf(apply_gain(eotf(channel), gain)) for channel in (r, g, b))
    return mapped, m >> 2


# Curve generator

def anchor_level(x, anchors):
    k = min(x >> 7, 7)
    return anchors[k] + (((anchors[k + 1] - anchors[k]) * (x - 128 * k) + 64) >> 7)


def knot_gain(level, start):
    numerator = eotf(level)
    denominator = eotf(min(start, CODE_MAX))
    if denominator == 0:
        return GAIN_ONE
    return min((2 * GAIN_ONE * numerator + denominator) // (2 * denominator), GAIN_MAX)


def generate_curve(hist0, hist1, cfg, active_curve):
    """Return the curve generated from both histograms, limited against the active curve."""
    segments = cfg.segments
    if active_curve.segments != segments:
        raise ValueError("active curve and configuration differ in segment count")

    # merge both histograms
    merged = [hist0[b] + hist1[b] for b in range(BINS)]
    total = sum(merged)

    # end without a curve when nothing was counted
    if total == 0:
        return None

    # place breakpoints at the quantiles
    starts = [0]
    for i in range(1, segments):
        target = (cfg.quantile[i] * total + 32768) >> 16
        cumulative = 0
        for bin_index in range(BINS):
            cumulative += merged[bin_index]
            if cumulative >= target:
                break
        starts.append(max(4 * (bin_index + 1), starts[-1]))
    starts.append(1024)

    # blend and limit the levels
    alpha = min(cfg.blend, 256)
    levels = []
    for i in range(segments + 1):
        if i == 0:
            equalizing = 0
        elif i == segments:
            equalizing = CODE_MAX
        else:
            equalizing = min((cfg.quantile[i] + 32) >> 6, CODE_MAX)
        anchored = anchor_level(starts[i], cfg.anchor)
        blended = anchored + ((alpha * (equalizing - anchored) + 128) >> 8)
        previous = active_curve.level[i]
        limited = clamp(blended, previous - cfg.darken_step, previous + cfg.brighten_step)
        levels.append(clamp(limited, 0, CODE_MAX))

    # compute the knot gains
    gains = [knot_gain(levels[i], starts[i]) for i in range(segments + 1)]
    gains[0] = gains[1]

    # compute the slopes
    slopes = []
    for i in range(segments):
        width = starts[i + 1] - starts[i]
        if width == 0:
            slopes.append(0)
        else:
            slopes.append((2 * 1024 * (gains[i + 1] - gains[i]) + width) // (2 * width))

    return Curve(segments, starts[:segments], gains[:segments], slopes, levels)


# Memory and planes

def container_address(base, stride, line, column):
    return base + (line >> 2) * stride + (column >> 4) * TILE_BYTES + (line & 3) * TILE_ROW_BYTES + (column & 15) * 2


class Memory:
    """Sparse memory of 16-byte beats. Unwritten beats read as zero."""

    def __init__(self):
        self.beats = {}

    def write_container(self, address, value):
        beat = address >> 4
        shift = 8 * (address & 15)
        word = self.beats.get(beat, 0)
        self.beats[beat] = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)

    def read_container(self, address):
        return (self.beats.get(address >> 4, 0) >> (8 * (address & 15))) & 0xFFFF

    def read_sample(self, address):
        return self.read_container(address) >> 6

    def read_beat(self, address):
        return self.beats.get(address >> 4, 0)

    def read_burst(self, address, beats=2):
        return [self.read_beat(address + BEAT_BYTES * n) for n in range(beats)]

    def _write_line(self, base, stride, line, containers):
        for column in range(0, len(containers), 8):
            word = 0
            for n in range(8):
                word |= (containers[column + n] & 0xFFFF) << (16 * n)
            self.beats[container_address(base, stride, line, column) >> 4] = word

    def write_planes(self, cfg, luma, cb, cr, low_bits=0):
        """Lay out luma[Hp][Wp], cb[Hc][Wp/2] and cr[Hc][Wp/2] as tiled 16-bit containers.

        low_bits fills bits 5 to 0 of every container. It is an integer or a
        function (plane, line, column) -> int with plane "luma" or "chroma".
        """
        width = cfg.plane_width
        if callable(low_bits):
            fill = low_bits
        else:
            fill = lambda plane, line, column: low_bits

        # write the luma plane
        for line in range(cfg.plane_height):
            containers = [(luma[line][column] & 0x3FF) << 6 | (fill("luma", line, column) & 0x3F) for column in range(width)]
            self._write_line(cfg.luma_base, cfg.stride, line, containers)

        # write the chroma plane, Cb first
        for line in range(cfg.chroma_height):
            containers = []
            for site in range(width // 2):
                containers.append((cb[line][site] & 0x3FF) << 6 | (fill("chroma", line, 2 * site) & 0x3F))
                containers.append((cr[line][site] & 0x3FF) << 6 | (fill("chroma", line, 2 * site + 1) & 0x3F))
            self._write_line(cfg.chroma_base, cfg.stride, line, containers)


# Fetch order

def chroma_lines(cfg, y):
    """Return the chroma lines (A, B) of output line y."""
    if y % 2 == 0:
        return max(y // 2 - 1, 0), y // 2
    return (y - 1) // 2, min((y + 1) // 2, cfg.chroma_height - 1)


def chroma_tile_columns(cfg, pipe):
    """Return the first and last chroma tile column of a pipe, extensions included."""
    x0 = cfg.window_x[pipe]
    end = x0 + cfg.window_width[pipe]
    left = x0 // 16 - (1 if x0 > 0 else 0)
    right = end // 16 - 1 + (1 if end < cfg.plane_width else 0)
    return left, right


def fetch_requests(cfg, pipe):
    """Return (luma, chroma), each a list per output line of the burst addresses in request order."""
    x0 = cfg.window_x[pipe]
    first_luma_column = x0 // 16
    last_luma_column = (x0 + cfg.window_width[pipe]) // 16 - 1
    first_chroma_column, last_chroma_column = chroma_tile_columns(cfg, pipe)
    luma = []
    chroma = []
    for y in range(cfg.plane_height):
        luma.append([
            container_address(cfg.luma_base, cfg.stride, y, 16 * column)
            for column in range(first_luma_column, last_luma_column + 1)
        ])
        line_a, line_b = chroma_lines(cfg, y)
        requests = []
        for column in range(first_chroma_column, last_chroma_column + 1):
            requests.append(container_address(cfg.chroma_base, cfg.stride, line_a, 16 * column))
            requests.append(container_address(cfg.chroma_base, cfg.stride, line_b, 16 * column))
        chroma.append(requests)
    return luma, chroma


def stream_requests(cfg, stream):
    """Return every ARADDR of one frame of a stream (ARID 0 to 3) in request order."""
    luma, chroma = fetch_requests(cfg, stream >> 1)
    lines = chroma if stream & 1 else luma
    return [address for line in lines for address in line]


# Frame processing

def process_frame(cfg, memory, curve, pipe, kept=None):
    """Return (pixels, histogram) of one pipe for one displayed frame with every pixel valid.

    pixels[y][p] is the (R', G', B') of pixel p of the window on line y.
    kept[y], when given, is the number of leading pixels of line y that
    leave before a flush. The other pixels are dropped: they are left out
    of the lines and of the histogram.
    """
    width = cfg.plane_width
    last_site = width // 2 - 1
    x0 = cfg.window_x[pipe]
    window_width = cfg.window_width[pipe]
    histogram = [0] * BINS

    # Tabulate the gain per code once a frame, because a per-pixel segment
    # search makes long frames slow.
    gains = [curve_gain(m, curve) for m in range(CODE_MAX + 1)]
    linear = _eotf_codes()

    # find the sites the pipe reads, extensions included
    first_site = max(x0 // 2 - 1, 0)
    end_site = min((x0 + window_width) // 2 + 1, last_site)

    pixels = []
    for y in range(cfg.plane_height):
        line_a, line_b = chroma_lines(cfg, y)
        near, far = (line_b, line_a) if y % 2 == 0 else (line_a, line_b)

        # filter each site vertically
        vertical = {}
        for site in range(first_site, end_site + 1):
            near_address = container_address(cfg.chroma_base, cfg.stride, near, 2 * site)
            far_address = container_address(cfg.chroma_base, cfg.stride, far, 2 * site)
            vertical[site] = (
                chroma_vertical(memory.read_sample(near_address), memory.read_sample(far_address)),
                chroma_vertical(memory.read_sample(near_address + 2), memory.read_sample(far_address + 2)),
            )

        # filter, convert and tone-map each pixel
        line = []
        for x in range(x0, x0 + window_width):
            luma = memory.read_sample(container_address(cfg.luma_base, cfg.stride, y, x))
            site = x >> 1
            if x % 2 == 0:
                cb, cr = vertical[site]
            else:
                taps = [vertical[clamp(site + offset, 0, last_site)] for offset in (-1, 0, 1, 2)]
                cb = chroma_horizontal([tap[0] for tap in taps])
                cr = chroma_horizontal([tap[1] for tap in taps])
            r, g, b = csc(luma, cb, cr, cfg)
            m = max(r, g, b)
            gain = gains[m]
            line.append(tuple(oetf(apply_gain(linear[channel], gain)) for channel in (r, g, b)))
            if kept is None or x - x0 < kept[y]:
                histogram[m >> 2] += 1
        pixels.append(line if kept is None else line[:kept[y]])

    return pixels, histogram


# Flush

# Pixel p of a line whose ft_line_start is sampled at edge n leaves at edge
# n + PIXEL_DELAY + p. A flush holds pixN_valid low from FLUSH_DELAY edges
# after the edge that samples its ft_frame_start.
PIXEL_DELAY = 30
FLUSH_DELAY = 2


def pixels_before_flush(line_edge, width, flush_edge):
    """Return how many leading pixels of a line leave before a flush, the others being dropped."""
    return clamp(flush_edge + FLUSH_DELAY - line_edge - PIXEL_DELAY, 0, width)


# Frame sequence

@dataclass
class Frame:
    """One displayed frame.

    cfg is the snapshot used to fetch and display the frame. Plane contents
    come from memory, or from planes = (luma, cb, cr) when memory is None.
    generator_cfg is the latest committed set when the generator starts
    after this frame (cfg when None). curve_late marks a generator run that
    does not finish before the next frame start. flush = (line_edges,
    flush_edge) marks a frame that a frame start flushes: line_edges are the
    edges of the line starts it got and flush_edge the edge of the frame
    start, all counted from one origin. Its dropped pixels are not counted
    and no generator run follows it. drained marks a complete frame whose
    next frame start comes while its last line is still leaving the pipes.
    All of its pixels leave, but its generator run is abandoned, so the next
    frame keeps the active curve.
    """
    cfg: Config
    memory: Memory = None
    planes: tuple = None
    generator_cfg: Config = None
    curve_late: bool = False
    flush: tuple = None
    drained: bool = False


@dataclass
class FrameResult:
    pixels: list
    histograms: list
    active_curve: Curve
    generated_curve: Curve


def run_frames(frames, segments):
    """Return a FrameResult per frame, starting from the identity curve after reset.

    pixels[pipe] is None for a pipe that is disabled in the frame's set, and
    its histogram is then all zero. The curve generated after frame k is
    active in frame k + 1 unless that run is late. A flushed frame holds
    only the pixels that leave before the flush, and the generated curve of
    a flushed or drained frame is None, so the next frame keeps the active
    curve.
    """
    active = Curve.identity(segments)
    results = []
    for frame in frames:
        cfg = frame.cfg
        memory = frame.memory
        if memory is None:
            memory = Memory()
            memory.write_planes(cfg, *frame.planes)

        # run both pipes
        pixels = []
        histograms = []
        for pipe in range(2):
            kept = None
            if frame.flush is not None:
                line_edges, flush_edge = frame.flush
                kept = [pixels_before_flush(edge, cfg.window_width[pipe], flush_edge) for edge in line_edges]
                kept += [0] * (cfg.plane_height - len(kept))
            if cfg.enable and cfg.pipe_enable[pipe]:
                lines, histogram = process_frame(cfg, memory, active, pipe, kept)
            else:
                lines, histogram = None, [0] * BINS
            pixels.append(lines)
            histograms.append(histogram)

        # run the generator in vertical blanking, unless a flush or the next frame start ended the frame early
        generated = None
        if frame.flush is None and not frame.drained:
            generator_cfg = frame.generator_cfg if frame.generator_cfg is not None else cfg
            generated = generate_curve(histograms[0], histograms[1], generator_cfg, active)
        results.append(FrameResult(pixels, histograms, active, generated))

        # swap the curve at the next frame start
        if not frame.curve_late and generated is not None:
            active = generated
    return results

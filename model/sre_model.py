"""Stereo re-rendering reference model"""

from dataclasses import dataclass, field

import numpy as np

DISPARITIES = 64
MAX_WIDTH = 1920
LATENCY = 49200
LINE_TIMEOUT = 16300
FIFO_DEPTH = 16
RESET_DEPTH = 3
OCCLUDED = 255
SHORTEST_LINE = 16296
LONGEST_LINE = 16297
ON_TIME_SLACK = 640
LATE_LIMIT = 250

# Line period setting: reset value, range of L, limits of E, the view side's lead in D = 3L + 300, and the
# least distance between the last output at a larger D and the first at a smaller one
RESET_LINE_PERIOD = 16300
LONGEST_LINE_PERIOD = 32767
PASS_DELAY_LIMIT = 296
PASS_DELAY_MARGIN = 16300
VIEW_LEAD = 300
SETTING_CHANGE_GAP = 7

# Sample range, clear of the codes 0-3 and 1020-1023 that the display link reserves
SAMPLE_LOW = 4
SAMPLE_HIGH = 1019

# Black, the value of each pixel that the view side had not issued when the next tick cut its row off
BLACK_LUMA = 64
BLACK_CHROMA = 512

# View side: pixels issued ahead of the output port, and the last edge after a tick at which it still issues
ISSUE_AHEAD = 4
ISSUE_STOP = 3

KIND_NORMAL = 0
KIND_FILLED = 1
KIND_HOLE = 2

# Cubic Lagrange taps, one row per sixteenth phase
COEFFICIENTS = np.array([
    [0, 256, 0, 0],
    [-5, 248, 16, -3],
    [-9, 236, 34, -5],
    [-12, 224, 52, -8],
    [-14, 210, 70, -10],
    [-15, 194, 89, -12],
    [-16, 179, 107, -14],
    [-16, 161, 126, -15],
    [-16, 144, 144, -16],
    [-15, 125, 162, -16],
    [-14, 107, 179, -16],
    [-12, 88, 195, -15],
    [-10, 70, 210, -14],
    [-8, 52, 224, -12],
    [-5, 34, 236, -9],
    [-3, 17, 247, -5],
], dtype=np.int64)

# Census neighbours as (row offset, column offset), bit 0 first
CENSUS_NEIGHBOURS = (
    [(-1, offset) for offset in (-4, -2, 0, 2, 4)]
    + [(0, offset) for offset in (-6, -3, -1, 1, 3, 6)]
    + [(1, offset) for offset in (-4, -2, 0, 2, 4)]
)


@dataclass(frozen=True)
class Settings:
    """One configuration set, already limited."""
    baseline: int = 64
    penalty1: int = 8
    penalty2: int = 96
    threshold_luma: int = 16
    threshold_chroma: int = 16


RESET_SETTINGS = Settings()


def settings_from_packet(data):
    """Limit a 40-bit configuration packet as the input port does when it takes it."""
    baseline = min(data & 0xFF, 128)
    penalty2 = min((data >> 16) & 0xFF, 239)
    penalty1 = min((data >> 8) & 0xFF, penalty2)
    return Settings(baseline, penalty1, penalty2, (data >> 24) & 0xFF, (data >> 32) & 0xFF)


@dataclass(frozen=True)
class LineSetting:
    """One line period setting, already limited: line timer period L and pass delay E."""
    line_period: int = RESET_LINE_PERIOD
    pass_delay: int = 0

    @property
    def latency(self):
        return 3 * self.line_period + VIEW_LEAD

    @property
    def line_periods(self):
        """The two line periods of a source that meets the rules at this setting."""
        return (self.line_period - 4, self.line_period - 3)

    @property
    def deadline(self):
        """Word j is on time when its last beat arrives by 48j + deadline."""
        return ON_TIME_SLACK + self.pass_delay


RESET_LINE_SETTING = LineSetting()


def line_setting_from_packet(data):
    """Limit a 40-bit schedule packet as the input port does when it takes it."""
    line_period = max(data & 0x7FFF, RESET_LINE_PERIOD)
    pass_delay = min((data >> 16) & 0x1FF, PASS_DELAY_LIMIT, line_period - PASS_DELAY_MARGIN)
    return LineSetting(line_period, pass_delay)


def packet_from_line_setting(line_period, pass_delay):
    """Pack raw L and E into a schedule packet, reserved bits at 0."""
    return (line_period & 0x7FFF) | (pass_delay & 0x1FF) << 16


def packet_from_values(baseline, penalty1, penalty2, threshold_luma, threshold_chroma):
    """Pack five raw 8-bit values into a configuration packet."""
    return (baseline | penalty1 << 8 | penalty2 << 16
            | threshold_luma << 24 | threshold_chroma << 32)


# Pixel fields

def split_pixel(pixels):
    """Split 20-bit {C, Y} pixels into luma and chroma arrays."""
    pixels = np.asarray(pixels, dtype=np.int64)
    return pixels & 0x3FF, (pixels >> 10) & 0x3FF


def join_pixel(luma, chroma):
    return (np.asarray(chroma, dtype=np.int64) << 10) | np.asarray(luma, dtype=np.int64)


def black_pair():
    """A 40-bit pixel pair with both views black."""
    pixel = BLACK_CHROMA << 10 | BLACK_LUMA
    return pixel << 20 | pixel


def limit_pair(data):
    """A 40-bit pixel pair with each 10-bit component limited to the sample range."""
    result = 0
    for shift in range(0, 40, 10):
        component = (data >> shift) & 0x3FF
        result |= min(max(component, SAMPLE_LOW), SAMPLE_HIGH) << shift
    return result


# Census

def census(above, centre, below):
    """Census words of one row from the luma of rows m-1, m and m+1 (edge rows already replaced)."""
    width = len(centre)
    rows = {-1: np.asarray(above, dtype=np.int64),
            0: np.asarray(centre, dtype=np.int64),
            1: np.asarray(below, dtype=np.int64)}
    columns = np.arange(width)
    words = np.zeros(width, dtype=np.int64)
    for bit, (row, offset) in enumerate(CENSUS_NEIGHBOURS):
        neighbour = rows[row][np.clip(columns + offset, 0, width - 1)]
        words |= (neighbour < rows[0]).astype(np.int64) << bit
    return words


def census_rows(luma_rows, m):
    """Census of row m of a frame given as a list of luma rows; the first and last rows repeat."""
    width = len(luma_rows[m])
    above = fit_width(luma_rows[max(m - 1, 0)], width)
    below = fit_width(luma_rows[min(m + 1, len(luma_rows) - 1)], width)
    return census(above, luma_rows[m], below)


def fit_width(row, width):
    """A neighbour row cut or padded with its last pixel; only rows whose outcome is open differ in width."""
    row = np.asarray(row, dtype=np.int64)
    if len(row) >= width:
        return row[:width]
    return np.concatenate([row, np.full(width - len(row), row[-1], dtype=np.int64)])


# Matching cost

def popcount16(values):
    values = np.asarray(values, dtype=np.int64)
    count = np.zeros_like(values)
    for bit in range(16):
        count += (values >> bit) & 1
    return count


def matching_cost(census_left, census_right):
    """C(x,d) as a W x 64 array; 16 where x-d < 0."""
    width = len(census_left)
    cost = np.full((width, DISPARITIES), 16, dtype=np.int64)
    for d in range(DISPARITIES):
        if d < width:
            cost[d:, d] = popcount16(census_left[d:] ^ census_right[:width - d])
    return cost


# Path recursion

def neighbour_minimum(previous, penalty1):
    """A(d) = min(L(d), L(d-1) + P1, L(d+1) + P1) with the missing terms left out."""
    result = previous.copy()
    result[1:] = np.minimum(result[1:], previous[:-1] + penalty1)
    result[:-1] = np.minimum(result[:-1], previous[1:] + penalty1)
    return result


def path_step(previous, cost, penalty1, penalty2):
    """One step of the path rule: C + min(A - M, P2)."""
    spread = neighbour_minimum(previous, penalty1)
    return cost + np.minimum(spread - previous.min(), penalty2)


def forward_path(cost, penalty1, penalty2):
    """Lf(x,d), left to right."""
    width = cost.shape[0]
    path = np.empty_like(cost)
    path[0] = cost[0]
    for x in range(1, width):
        path[x] = path_step(path[x - 1], cost[x], penalty1, penalty2)
    return path


def path_minimum_update(cost, spread, previous_minimum, penalty2):
    """M(x) = min(U - M(x-1), V + P2), the scalar form that closes the loop."""
    combined = (cost + spread).min()
    lowest_cost = cost.min()
    return min(combined - previous_minimum, lowest_cost + penalty2)


def rebuild_cost(forward, penalty1, penalty2):
    """C(x,d) recovered from the forward costs alone."""
    width = forward.shape[0]
    cost = np.empty_like(forward)
    cost[0] = forward[0]
    for x in range(1, width):
        spread = neighbour_minimum(forward[x - 1], penalty1)
        cost[x] = forward[x] - np.minimum(spread - forward[x - 1].min(), penalty2)
    return cost


def reverse_path(cost, penalty1, penalty2):
    """Lb(x,d), right to left."""
    width = cost.shape[0]
    path = np.empty_like(cost)
    path[width - 1] = cost[width - 1]
    for x in range(width - 2, -1, -1):
        path[x] = path_step(path[x + 1], cost[x], penalty1, penalty2)
    return path


def aggregate(forward, backward):
    """S(x,d) = Lf + Lb, 9 bits."""
    return forward + backward


# Winner and quarter-pixel fit

def fit_offset(a, b, c, winner):
    """Quarter-pixel offset from the costs either side of the winner."""
    if winner == 0 or winner == DISPARITIES - 1:
        return 0
    denominator = a + c - 2 * b
    if denominator == 0:
        return 0
    difference = abs(a - c)
    if 4 * difference < denominator:
        step = 0
    elif 4 * difference < 3 * denominator:
        step = 1
    else:
        step = 2
    if a > c:
        return step
    if a < c:
        return -step
    return 0


def left_disparity(total):
    """DL(x) = 4 d* + offset, quarter pixels."""
    width = total.shape[0]
    winners = np.argmin(total, axis=1)
    result = np.empty(width, dtype=np.int64)
    for x in range(width):
        d = int(winners[x])
        a = int(total[x, d - 1]) if d > 0 else 0
        c = int(total[x, d + 1]) if d < DISPARITIES - 1 else 0
        result[x] = 4 * d + fit_offset(a, int(total[x, d]), c, d)
    return result


# Consistency check

def right_disparity(total):
    """DR(xr) = lowest d of S(xr+d, d) over d with xr+d <= W-1, lowest d on ties."""
    width = total.shape[0]
    diagonal = np.full((width, DISPARITIES), np.iinfo(np.int64).max, dtype=np.int64)
    for d in range(DISPARITIES):
        if d < width:
            diagonal[:width - d, d] = total[d:, d]
    return np.argmin(diagonal, axis=1).astype(np.int64)


def consistency_check(left, right):
    """Keep DL(x) when the right view agrees within one pixel, else 255."""
    width = len(left)
    checked = np.empty(width, dtype=np.int64)
    for x in range(width):
        position = x - (int(left[x]) + 2) // 4
        if position >= 0 and abs(int(left[x]) - 4 * int(right[position])) <= 4:
            checked[x] = left[x]
        else:
            checked[x] = OCCLUDED
    return checked


# Occlusion fill

def occlusion_fill(checked):
    """DF(x) and the filled marks, in scan order from the last kept pixel on the left."""
    width = len(checked)
    kept = np.nonzero(checked != OCCLUDED)[0]
    if len(kept) and kept[0] <= DISPARITIES - 1:
        last = int(checked[kept[0]])
    else:
        last = 0
    filled_disparity = np.empty(width, dtype=np.int64)
    filled = np.zeros(width, dtype=np.int64)
    for x in range(width):
        if checked[x] == OCCLUDED:
            filled_disparity[x] = last
            filled[x] = 1
        else:
            last = int(checked[x])
            filled_disparity[x] = last
    return filled_disparity, filled


# View disparity

def view_weight(baseline, view):
    """Tv: 128 - B for view 0, 128 + B for view 1."""
    return 128 - baseline if view == 0 else 128 + baseline


def view_map(filled_disparity, filled, weight):
    """Forward-mapped disparity and kind (0 normal, 1 filled, 2 hole) of every output position."""
    width = len(filled_disparity)
    disparity = np.zeros(width, dtype=np.int64)
    landed = np.zeros(width, dtype=bool)
    mark = np.zeros(width, dtype=np.int64)
    frontier = -1
    for x in range(width):
        value = int(filled_disparity[x])
        position = x - (weight * value + 512) // 1024
        if position > frontier:
            for hole in range(max(frontier + 1, 0), position):
                disparity[hole] = value
                landed[hole] = False
                mark[hole] = 0
            disparity[position] = value
            landed[position] = True
            mark[position] = filled[x]
            frontier = position
        elif position >= 0:
            if not landed[position] or disparity[position] < value:
                disparity[position] = value
                landed[position] = True
                mark[position] = filled[x]
    tail = int(disparity[frontier]) if frontier >= 0 else 0
    for hole in range(frontier + 1, width):
        disparity[hole] = tail
        landed[hole] = False
        mark[hole] = 0
    kind = np.where(landed, np.where(mark == 1, KIND_FILLED, KIND_NORMAL), KIND_HOLE)
    return disparity, kind.astype(np.int64)


# View synthesis

def interpolate(grid, position, limits=(SAMPLE_LOW, SAMPLE_HIGH)):
    """4-tap polyphase sample of a grid at positions given in sixteenths, limited to the sample range."""
    grid = np.asarray(grid, dtype=np.int64)
    position = np.asarray(position, dtype=np.int64)
    base = position // 16
    phase = position % 16
    total = np.zeros_like(position)
    for tap in range(4):
        index = np.clip(base - 1 + tap, 0, len(grid) - 1)
        total += COEFFICIENTS[phase, tap] * grid[index]
    return np.clip((total + 128) >> 8, *limits)


def eye_samples(luma, chroma, position, limits=(SAMPLE_LOW, SAMPLE_HIGH)):
    """Luma and chroma samples of one eye for output pixels u at positions P (sixteenths)."""
    width = len(luma)
    columns = np.arange(width)
    luma_sample = interpolate(luma, position, limits)
    blue = interpolate(chroma[0::2], position // 2, limits)
    red = interpolate(chroma[1::2], (position - 16) // 2, limits)
    chroma_sample = np.where(columns % 2 == 0, blue, red)
    return luma_sample, chroma_sample


def view_synthesis(left_pixels, right_pixels, disparity, kind, weight, settings):
    """Output pixels {C, Y} of one view from its map."""
    left_luma, left_chroma = split_pixel(left_pixels)
    right_luma, right_chroma = split_pixel(right_pixels)
    width = len(left_luma)
    base = 16 * np.arange(width, dtype=np.int64)
    left_position = base + (weight * disparity + 32) // 64
    right_position = base - ((256 - weight) * disparity + 32) // 64
    left_y, left_c = eye_samples(left_luma, left_chroma, left_position)
    right_y, right_c = eye_samples(right_luma, right_chroma, right_position)

    # Choose between the blend and one eye per pixel
    blend_y = ((256 - weight) * left_y + weight * right_y + 128) >> 8
    blend_c = ((256 - weight) * left_c + weight * right_c + 128) >> 8
    nearer_left = weight <= 128
    differs = ((np.abs(left_y - right_y) > 4 * settings.threshold_luma)
               | (np.abs(left_c - right_c) > 4 * settings.threshold_chroma))
    take_right = (kind == KIND_HOLE) | ((kind == KIND_NORMAL) & differs & (not nearer_left))
    take_left = (kind == KIND_FILLED) | ((kind == KIND_NORMAL) & differs & nearer_left)
    out_y = np.where(take_right, right_y, np.where(take_left, left_y, blend_y))
    out_c = np.where(take_right, right_c, np.where(take_left, left_c, blend_c))
    return join_pixel(out_y, out_c)


# Whole row

@dataclass
class RowStages:
    """Every intermediate value of one row."""
    census_left: np.ndarray
    census_right: np.ndarray
    cost: np.ndarray
    forward: np.ndarray
    rebuilt: np.ndarray
    backward: np.ndarray
    total: np.ndarray
    left: np.ndarray
    right: np.ndarray
    checked: np.ndarray
    filled_disparity: np.ndarray
    filled: np.ndarray
    maps: list = field(default_factory=list)
    output: np.ndarray = None


def render_row(left_rows, right_rows, m, settings):
    """Run every stage for row m of a frame; rows are lists of 20-bit pixel arrays."""
    left_luma = [split_pixel(row)[0] for row in left_rows]
    right_luma = [split_pixel(row)[0] for row in right_rows]
    census_left = census_rows(left_luma, m)
    census_right = census_rows(right_luma, m)
    cost = matching_cost(census_left, census_right)
    forward = forward_path(cost, settings.penalty1, settings.penalty2)
    rebuilt = rebuild_cost(forward, settings.penalty1, settings.penalty2)
    backward = reverse_path(rebuilt, settings.penalty1, settings.penalty2)
    total = aggregate(forward, backward)
    left = left_disparity(total)
    right = right_disparity(total)
    checked = consistency_check(left, right)
    filled_disparity, filled = occlusion_fill(checked)
    stages = RowStages(census_left, census_right, cost, forward, rebuilt, backward, total,
                       left, right, checked, filled_disparity, filled)
    views = []
    for view in (0, 1):
        weight = view_weight(settings.baseline, view)
        disparity, kind = view_map(filled_disparity, filled, weight)
        stages.maps.append((disparity, kind))
        views.append(view_synthesis(left_rows[m], right_rows[m], disparity, kind, weight, settings))
    stages.output = views[0] | (views[1] << 20)
    return stages


# Stream model

@dataclass
class Beat:
    """One input beat of the stimulus."""
    cycle: int
    data: int = 0
    frame_start: bool = False
    line_start: bool = False
    line_end: bool = False
    config: bool = False

    @property
    def flags(self):
        return (int(self.config) << 3 | int(self.line_end) << 2
                | int(self.line_start) << 1 | int(self.frame_start))


@dataclass
class Reset:
    """rst_n held low at cycles `cycle` to `cycle + length - 1`."""
    cycle: int
    length: int

    @property
    def first_edge(self):
        return self.cycle + RESET_DEPTH

    @property
    def last_edge(self):
        return self.cycle + self.length - 1 + RESET_DEPTH


@dataclass
class Row:
    """A row as the input port took it."""
    frame: object
    index: int
    tick: int
    cycles: list = field(default_factory=list)
    pixels: list = field(default_factory=list)
    ended: bool = False
    stopped_at: int = None
    outcome: str = "open"
    stages: object = None
    issued: int = None

    @property
    def width(self):
        return len(self.pixels)

    def arrivals(self):
        return [cycle - self.tick for cycle in self.cycles]


@dataclass
class Frame:
    settings: Settings
    epoch: int = 0
    setting: LineSetting = RESET_LINE_SETTING
    rows: list = field(default_factory=list)
    cut: bool = False
    problems: list = field(default_factory=list)


@dataclass
class Output:
    """One expected output beat."""
    input_cycle: int
    beat: Beat
    row: Row = None
    position: int = 0
    kind: int = 1
    data: int = 0
    filler: bool = False
    latency: int = LATENCY

    @property
    def output_cycle(self):
        return self.input_cycle + self.latency


@dataclass
class Stream:
    """Everything the stream model derives from a stimulus."""
    frames: list
    outputs: list
    taken: list
    discarded: list
    ticks: list
    event_discards: list
    tick_periods: dict = field(default_factory=dict)
    early_frames: list = field(default_factory=list)


def word_lateness(row, slack=ON_TIME_SLACK):
    """Cycles by which the worst of the words that a row carries misses 48j + slack."""
    arrivals = row.arrivals()
    worst = -slack
    for word in range((len(arrivals) + 5) // 6):
        last = min(6 * word + 5, len(arrivals) - 1)
        worst = max(worst, arrivals[last] - 48 * word - slack)
    return worst


def row_late(row):
    """Cycles by which the worst word of a row misses its deadline 48j + 640 + E at its frame's setting."""
    return word_lateness(row, row.frame.setting.deadline)


def beyond_late_limit(row):
    """A word of the row ends after 48j + 890, the bound of the late-row outcomes at every setting."""
    return word_lateness(row) > LATE_LIMIT


def lateness(row, width):
    """Cycles by which the worst word of a row misses its deadline; None for a row short of words."""
    if (row.width + 5) // 6 < (width + 5) // 6:
        return None
    return row_late(row)


def take_beats(entries):
    """Apply the input rules, the configuration sets, the timestamp FIFO and reset to a stimulus."""
    resets = [entry for entry in entries if isinstance(entry, Reset)]
    beats = sorted((entry for entry in entries if isinstance(entry, Beat)), key=lambda beat: beat.cycle)

    frames = []
    outputs = []
    taken = []
    discarded = []
    event_discards = []
    ticks = []

    pending = RESET_SETTINGS
    pending_line = RESET_LINE_SETTING
    active_line = RESET_LINE_SETTING
    tick_periods = {}
    early_frames = []
    frame = None
    row = None
    previous_cycle = None
    previous_config = False
    fifo = []
    reset_index = 0
    epoch = 0
    resets = sorted(resets, key=lambda reset: reset.cycle)

    def apply_reset(reset):
        nonlocal pending, pending_line, active_line, frame, row, previous_cycle, previous_config, fifo, epoch
        epoch += 1
        if frame is not None:
            frame.cut = True
        edge = reset.first_edge
        for output in outputs:
            if output.input_cycle < edge and output.output_cycle >= edge + 1:
                output.kind = 0
        pending = RESET_SETTINGS
        pending_line = RESET_LINE_SETTING
        active_line = RESET_LINE_SETTING
        frame = None
        row = None
        previous_cycle = None
        previous_config = False
        fifo = []
        ticks.append(("reset", edge))

    for beat in beats:
        while reset_index < len(resets) and resets[reset_index].first_edge <= beat.cycle:
            apply_reset(resets[reset_index])
            reset_index += 1
        cycle = beat.cycle
        in_reset = any(reset.first_edge <= cycle <= reset.last_edge for reset in resets)
        if in_reset:
            discarded.append((beat, "reset"))
            continue
        if previous_cycle is not None and cycle - previous_cycle < 7:
            discarded.append((beat, "spacing"))
            continue

        # Sort the beat
        if beat.config:
            is_event = True
        else:
            if beat.line_start and beat.frame_start:

                # Activate the pending setting. A smaller D must not bring the frame's output ahead of a
                # beat taken before it, or the frame's times are not specified.
                leaving = max([output.output_cycle for output in outputs if output.kind != 0] + [-1])
                active_line = pending_line
                frame = Frame(pending, epoch, active_line)
                frames.append(frame)
                if cycle + active_line.latency < leaving + SETTING_CHANGE_GAP:
                    early_frames.append(frame)
            if frame is None:
                discarded.append((beat, "no frame"))
                continue
            if beat.line_start:
                row = Row(frame, len(frame.rows), cycle)
                frame.rows.append(row)
                ticks.append(("real", cycle))
                tick_periods[cycle] = active_line.line_period
            elif row is None or row.ended:
                discarded.append((beat, "outside row"))
                continue
            elif row.width >= MAX_WIDTH:
                discarded.append((beat, "row full"))
                continue
            is_event = (beat.line_start or previous_config or cycle - previous_cycle > 9)

        taken.append(beat)
        previous_cycle = cycle
        previous_config = beat.config
        if beat.config and beat.line_end:
            pending_line = line_setting_from_packet(beat.data)
        elif beat.config:
            pending = settings_from_packet(beat.data)
        else:
            row.cycles.append(cycle)
            row.pixels.append(beat.data)
            if beat.line_end:
                row.ended = True

        # Pass events through the timestamp FIFO
        fifo = [due for due in fifo if due > cycle]
        if not beat.config and row.stopped_at is not None:
            continue
        if is_event:
            if len(fifo) >= FIFO_DEPTH:
                event_discards.append(beat)
                if not beat.config:
                    row.stopped_at = row.width - 1
                continue
            fifo.append(cycle + active_line.latency)
        if beat.config:
            outputs.append(Output(cycle, beat, latency=active_line.latency))
        else:
            outputs.append(Output(cycle, beat, row, row.width - 1, latency=active_line.latency))

    while reset_index < len(resets):
        apply_reset(resets[reset_index])
        reset_index += 1

    outputs = [output for output in outputs if output.kind != 0]
    return Stream(frames, outputs, taken, discarded, ticks, event_discards, tick_periods, early_frames)


def line_ticks(stream, end_cycle):
    """Real and internal line ticks up to end_cycle, in order, as (kind, cycle)."""
    marks = sorted(stream.ticks, key=lambda tick: (tick[1], tick[0] != "reset"))
    result = []
    running = None
    period = LINE_TIMEOUT
    for kind, cycle in marks + [("stop", end_cycle + 1)]:
        while running is not None and running + period < cycle:
            running += period
            result.append(("internal", running))
        if kind == "real":
            result.append(("real", cycle))
            running = cycle
            period = stream.tick_periods.get(cycle, LINE_TIMEOUT)
        elif kind == "reset":
            result.append(("reset", cycle))
            running = None
    return result


def judge_frames(stream):
    """Note every frame whose pixel values are not specified, with the reason."""
    for number, frame in enumerate(stream.frames):
        rows = frame.rows
        if not rows:
            continue
        width = rows[0].width
        if frame.cut:
            rows = rows[:-1] or rows
        if frame in stream.early_frames:
            frame.problems.append("starts before the output of a beat taken with a larger D")
        for previous, current in zip(rows, rows[1:]):
            if current.tick - previous.tick not in frame.setting.line_periods:
                frame.problems.append("line period %d" % (current.tick - previous.tick))
        for row in rows:
            short = (row.width + 5) // 6 < (width + 5) // 6
            if not short and (row.width != width or not row.ended):
                frame.problems.append("row %d has %d beats" % (row.index, row.width))
        if any(rows[0].tick <= event.cycle <= rows[-1].cycles[-1] for event in stream.event_discards):
            frame.problems.append("timestamp FIFO overflow")
        if number + 1 < len(stream.frames) and stream.frames[number + 1].rows:
            following = stream.frames[number + 1]
            blank = 5 * frame.setting.line_periods[0]
            if following.epoch == frame.epoch and following.rows[0].tick - rows[-1].tick < blank:
                frame.problems.append("next frame too early")
                following.problems.append("frame too early after the one before")


def row_outcomes(frame):
    """Per row: 'render', 'input' (the row before a late row) or 'open' (not specified)."""
    rows = frame.rows
    width = rows[0].width
    late = []
    for row in rows:
        amount = lateness(row, width)
        late.append(amount is None or amount > 0)

    # Clear the late mark of a row cut short by a reset, since nothing depends on it
    if frame.cut:
        late[-1] = False
    outcomes = []
    for index, row in enumerate(rows):
        if frame.problems or late[index] or (frame.cut and index == len(rows) - 1):
            outcomes.append("open")
            continue
        if index > 0 and late[index - 1] and lateness(rows[index - 1], width) is None:
            outcomes.append("open")
            continue
        if index + 1 < len(rows) and late[index + 1]:
            if beyond_late_limit(rows[index + 1]):
                outcomes.append("open")
            else:
                outcomes.append("input")
            continue
        outcomes.append("render")
    return outcomes


def issued_pixels(row, cut_tick):
    """Pixels of a row that the view side issues before the tick that ends its period. It stops at the tick
    and runs at most ISSUE_AHEAD pixels ahead of the port, so pixel x needs pixel x-4 out by the tick + 3."""
    for x in range(ISSUE_AHEAD, row.width):
        if row.cycles[x - ISSUE_AHEAD] + row.frame.setting.latency > cut_tick + ISSUE_STOP:
            return x
    return row.width


def cut_rows(stream):
    """Set row.issued for every row that is on time or late by at most LATE_LIMIT, in frames without problems.
    A short row counts as late, by the words that it carries."""
    rows = [row for frame in stream.frames if not frame.problems for row in frame.rows]
    if not rows:
        return
    longest = max(row.frame.setting.line_period for row in rows)
    ticks = line_ticks(stream, max(row.tick for row in rows) + 5 * longest)
    for row in rows:
        if row_late(row) > 0 and beyond_late_limit(row):
            continue

        # Take the tick that ends the row's view period, three ticks after the one that starts it
        index = ticks.index(("real", row.tick))
        following = ticks[index + 1:index + 5]
        if len(following) == 4 and all(kind != "reset" for kind, _ in following):
            row.issued = issued_pixels(row, following[3][1])


def render_frame(frame, rows_wanted=None):
    """RowStages of the rows of a frame that carry rendered pixels."""
    left_rows = [np.array([pixel & 0xFFFFF for pixel in row.pixels], dtype=np.int64) for row in frame.rows]
    right_rows = [np.array([pixel >> 20 for pixel in row.pixels], dtype=np.int64) for row in frame.rows]
    results = {}
    for index in range(len(frame.rows)):
        if rows_wanted is not None and index not in rows_wanted:
            continue
        results[index] = render_row(left_rows, right_rows, index, frame.settings)
    return results


def run_stream(entries, progress=None, render_all=False):
    """Expected output beats of a stimulus, with data and kind filled in. With render_all every row is
    rendered and no row is cut off, which is what a user expects of a source that breaks the rules."""
    stream = take_beats(entries)
    if not render_all:
        judge_frames(stream)
    leaving = {id(output.row) for output in stream.outputs if output.row is not None}
    for number, frame in enumerate(stream.frames):
        if not frame.rows:
            continue
        outcomes = ["render"] * len(frame.rows) if render_all else row_outcomes(frame)
        wanted = {index for index, outcome in enumerate(outcomes)
                  if outcome == "render" and id(frame.rows[index]) in leaving}
        if progress:
            progress("frame %d: %d rows of %d beats, rendering %d rows%s"
                     % (number, len(frame.rows), frame.rows[0].width, len(wanted),
                        "" if not frame.problems else ", not specified: " + "; ".join(frame.problems)))
        stages = render_frame(frame, wanted)
        for row, outcome in zip(frame.rows, outcomes):
            row.outcome = outcome
            row.stages = stages.get(row.index)
    if not render_all:
        cut_rows(stream)
    for output in stream.outputs:
        if output.beat.config:
            output.kind = 1
            output.data = output.beat.data
            continue
        row = output.row
        if row.issued is not None and output.position >= row.issued:
            output.kind = 1
            output.data = black_pair()
            output.filler = True
        elif row.outcome == "render":
            output.kind = 1
            output.data = int(row.stages.output[output.position])
        elif row.outcome == "input":
            output.kind = 1
            output.data = limit_pair(output.beat.data)
        else:
            output.kind = 3
            output.data = 0
    return stream

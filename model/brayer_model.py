# ============================================================================
# brayer_model.py    Bit-exact reference model of Brayer-ILP
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

MB_WORDS = 96
MB_SAMPLES = 384
LB_SLOTS = 128
LB_BANKS = 6
TILE_SLOTS = 10
TILE_BEATS = 24
REQUEST_SLOT = 128
REQUEST_LATENCY = 3

LUMA = 0
CB = 1
CR = 2

# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

LUMA_TAPS = (
    (0, 32, 0, 0),
    (-1, 32, 2, -1),
    (-2, 31, 4, -1),
    (-3, 30, 6, -1),
    (-3, 28, 8, -1),
    (-4, 26, 11, -1),
    (-4, 24, 14, -2),
    (-3, 22, 16, -3),
    (-3, 19, 19, -3),
    (-3, 16, 22, -3),
    (-2, 14, 24, -4),
    (-1, 11, 26, -4),
    (-1, 8, 28, -3),
    (-1, 6, 30, -3),
    (-1, 4, 31, -2),
    (-1, 2, 32, -1),
)


def chroma_taps(phase):
    return (0, 32 - 2 * phase, 2 * phase, 0)


def filter_taps(plane, phase):
    if plane == LUMA:
        return LUMA_TAPS[phase]
    return chroma_taps(phase)


def clamp(value, low, high):
    return min(max(value, low), high)


# ----------------------------------------------------------------------------
# Picture configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, ratio, base_width, base_height, enh_height):
        self.ratio = ratio
        self.base_width = base_width
        self.base_height = base_height
        self.enh_height = enh_height

    @property
    def enh_width(self):
        if self.ratio:
            return 3 * self.base_width // 2
        return 2 * self.base_width

    @property
    def base_mbs(self):
        return self.base_width * self.base_height

    @property
    def enh_mbs(self):
        return self.enh_width * self.enh_height

    def register(self):
        return self.ratio | self.base_width << 8 | self.base_height << 16 | self.enh_height << 24


def mb_size(plane):
    return 16 if plane == LUMA else 8


# ----------------------------------------------------------------------------
# Sample positions
# ----------------------------------------------------------------------------

# H.264 Annex G rounds a position to the nearest 1/16 sample, so the third
# offset is 19 and not floor(56 / 3) = 18.
RATIO15_OFFSET = (-3, 8, 19)


def position(ratio, x):
    if ratio:
        return 32 * (x // 3) + RATIO15_OFFSET[x % 3]
    return 8 * x - 4


def reference(p, size):
    return clamp((p + 8) >> 4, 0, size - 1)


def texture_row(config, enh_row):
    if config.ratio:
        return 2 * (enh_row // 3) + (1 if enh_row % 3 == 2 else 0)
    return enh_row // 2


# ----------------------------------------------------------------------------
# Base picture
# ----------------------------------------------------------------------------

class BasePicture:
    def __init__(self, config, intra, t8x8):
        self.config = config
        self.intra = intra
        self.t8x8 = t8x8
        self.planes = []
        for plane in (LUMA, CB, CR):
            size = mb_size(plane)
            self.planes.append([[0] * (size * config.base_width) for _ in range(size * config.base_height)])
        self.horizontal_cache = {}

    def width(self, plane):
        return mb_size(plane) * self.config.base_width

    def height(self, plane):
        return mb_size(plane) * self.config.base_height


# ----------------------------------------------------------------------------
# Texture
# ----------------------------------------------------------------------------

def horizontal(base, plane, line, x):
    key = (plane, line, x)
    if key in base.horizontal_cache:
        return base.horizontal_cache[key]

    size = mb_size(plane)
    width = base.width(plane)
    p = position(base.config.ratio, x)
    taps = filter_taps(plane, p & 15)
    low = reference(p, width) // size * size
    high = low + size - 1
    row = line // size
    samples = base.planes[plane][line]

    total = 0
    for tap, coefficient in enumerate(taps):
        column = (p >> 4) - 1 + tap
        if column < 0 or column >= width or not base.intra[row][column // size]:
            column = clamp(column, low, high)
        total += coefficient * samples[column]

    base.horizontal_cache[key] = total
    return total


def texture_sample(base, plane, x, y, row):
    size = mb_size(plane)
    p = position(base.config.ratio, y)
    taps = filter_taps(plane, p & 15)
    low = row * size
    high = low + size - 1

    total = 0
    for tap, coefficient in enumerate(taps):
        line = clamp((p >> 4) - 1 + tap, low, high)
        total += coefficient * horizontal(base, plane, line, x)
    return clamp((total + 512) >> 10, 0, 255)


# ----------------------------------------------------------------------------
# Residual
# ----------------------------------------------------------------------------

def residual_read(base, plane, column, line):
    size = mb_size(plane)
    if base.intra[line // size][column // size]:
        return 0
    return base.planes[plane][line][column]


def residual_sample(base, plane, x, y):
    size = mb_size(plane)
    px = position(base.config.ratio, x)
    py = position(base.config.ratio, y)
    rx = reference(px, base.width(plane))
    ry = reference(py, base.height(plane))

    block = 4
    if plane == LUMA and base.t8x8[ry // size][rx // size]:
        block = 8
    left = rx - rx % block
    top = ry - ry % block

    a = clamp(px >> 4, left, left + block - 1)
    b = clamp((px >> 4) + 1, left, left + block - 1)
    ya = clamp(py >> 4, top, top + block - 1)
    yb = clamp((py >> 4) + 1, top, top + block - 1)
    fx = px & 15
    fy = py & 15

    upper = (16 - fx) * residual_read(base, plane, a, ya) + fx * residual_read(base, plane, b, ya)
    lower = (16 - fx) * residual_read(base, plane, a, yb) + fx * residual_read(base, plane, b, yb)
    return ((16 - fy) * upper + fy * lower + 128) >> 8


# ----------------------------------------------------------------------------
# Availability
# ----------------------------------------------------------------------------

def quadrant_reference_mbs(config, enh_x, enh_y, quadrant):
    ratio = config.ratio
    width = 16 * config.base_width
    height = 16 * config.base_height
    x0 = 16 * enh_x + 8 * (quadrant & 1)
    y0 = 16 * enh_y + 8 * (quadrant >> 1)
    columns = {reference(position(ratio, x), width) // 16 for x in range(x0, x0 + 8)}
    rows = {reference(position(ratio, y), height) // 16 for y in range(y0, y0 + 8)}
    return [(row, column) for row in sorted(rows) for column in sorted(columns)]


def availability(base, enh_x, enh_y):
    config = base.config
    texture = 0
    residual = 0
    for quadrant in range(4):
        intra = [base.intra[row][column] for row, column in quadrant_reference_mbs(config, enh_x, enh_y, quadrant)]
        if all(intra) and not (config.ratio and enh_y % 3 == 1):
            texture |= 1 << quadrant
        if not any(intra):
            residual |= 1 << quadrant
    return texture, residual


# ----------------------------------------------------------------------------
# Enhancement MB
# ----------------------------------------------------------------------------

def sample_location(index):
    if index < 256:
        return LUMA, index % 16, index // 16
    if index < 320:
        return CB, (index - 256) % 8, (index - 256) // 8
    return CR, (index - 320) % 8, (index - 320) // 8


def sample_quadrant(plane, column, line):
    half = mb_size(plane) // 2
    return 2 * (line >= half) + (column >= half)


class Prediction:
    def __init__(self, texture, residual, texture_flags, residual_flags):
        self.texture = texture
        self.residual = residual
        self.texture_flags = texture_flags
        self.residual_flags = residual_flags


def predict_mb(base, enh_x, enh_y, zero_unavailable=True):
    texture_flags, residual_flags = availability(base, enh_x, enh_y)
    row = texture_row(base.config, enh_y)
    texture = []
    residual = []
    for index in range(MB_SAMPLES):
        plane, column, line = sample_location(index)
        size = mb_size(plane)
        x = size * enh_x + column
        y = size * enh_y + line
        quadrant = sample_quadrant(plane, column, line)

        if texture_flags >> quadrant & 1 or not zero_unavailable:
            texture.append(texture_sample(base, plane, x, y, row))
        else:
            texture.append(0)

        if residual_flags >> quadrant & 1 or not zero_unavailable:
            residual.append(residual_sample(base, plane, x, y))
        else:
            residual.append(0)

    return Prediction(texture, residual, texture_flags, residual_flags)


def predict_picture(base):
    config = base.config
    return [predict_mb(base, enh_x, enh_y) for enh_y in range(config.enh_height) for enh_x in range(config.enh_width)]


# ----------------------------------------------------------------------------
# Prediction beats
# ----------------------------------------------------------------------------

def pack_beats(prediction, request_number, error=0):
    beats = []
    for beat in range(TILE_BEATS):
        texture = 0
        residual = 0
        for sample in range(16):
            texture |= prediction.texture[16 * beat + sample] << 8 * sample
            residual |= (prediction.residual[16 * beat + sample] & 0x1FF) << 9 * sample
        flags = prediction.texture_flags | prediction.residual_flags << 4 | beat << 8
        flags |= error << 13 | (request_number & 15) << 14
        beats.append(flags << 272 | residual << 128 | texture)
    return beats


# ----------------------------------------------------------------------------
# Base beats
# ----------------------------------------------------------------------------

def beat_location(index):
    if index < 64:
        return LUMA, index // 4, index % 4
    if index < 80:
        return CB, (index - 64) // 2, index % 2
    return CR, (index - 80) // 2, index % 2


def base_beats(base, mb_x, mb_y):
    intra = base.intra[mb_y][mb_x]
    t8x8 = base.t8x8[mb_y][mb_x]
    beats = []
    for index in range(MB_WORDS):
        plane, line, column4 = beat_location(index)
        size = mb_size(plane)
        samples = base.planes[plane][size * mb_y + line]
        first = size * mb_x + 4 * column4
        data = 0
        for sample in range(4):
            data |= (samples[first + sample] & 0x1FF) << 9 * sample
        tag = intra | t8x8 << 1 | (index == 0) << 2
        beats.append(tag << 36 | data)
    return beats


def info_word(base, mb_x, mb_y):
    return base.intra[mb_y][mb_x] | base.t8x8[mb_y][mb_x] << 1


# ----------------------------------------------------------------------------
# Line-buffer bank map
# ----------------------------------------------------------------------------

LUMA_SHIFT = (0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 0, 3, 0, 3)
CB_SHIFT = (0, 0, 1, 1, 2, 2, 2, 2)
CR_SHIFT = (3, 3, 4, 4, 5, 5, 5, 5)


def bank_of_column(plane, line, column):
    if plane == LUMA:
        return (column + LUMA_SHIFT[line]) % LB_BANKS
    shift = CB_SHIFT if plane == CB else CR_SHIFT
    return (2 * column + shift[line]) % LB_BANKS


def bank(phase, index):
    plane, line, column4 = beat_location(index)
    words = 4 if plane == LUMA else 2
    return bank_of_column(plane, line, words * phase + column4)


def bank_position(phase, index):
    own = bank(phase, index)
    return sum(1 for other in range(index) if bank(phase, other) == own)


def bank_address(slot, phase, index):
    return 16 * slot + bank_position(phase, index)


def check_bank_balance():
    failures = []
    for phase in range(3):
        counts = [0] * LB_BANKS
        places = set()
        for index in range(MB_WORDS):
            counts[bank(phase, index)] += 1
            places.add((bank(phase, index), bank_position(phase, index)))
        if counts != [16] * LB_BANKS or len(places) != MB_WORDS:
            failures.append("phase %d: words a bank %s" % (phase, counts))
    return failures


def check_bank_neighbours(base_width=120):
    failures = []
    lines = [(LUMA, line) for line in range(16)] + [(plane, line) for plane in (CB, CR) for line in range(8)]
    for plane, line in lines:
        words = 4 if plane == LUMA else 2
        first = 64 if plane == CB else 80
        for column in range(words * base_width - 2):
            banks = set()
            for neighbour in range(column, column + 3):
                mb_x = neighbour // words
                column4 = neighbour % words
                index = 4 * line + column4 if plane == LUMA else first + 2 * line + column4
                banks.add(bank(mb_x % 3, index))
            if len(banks) != 3:
                failures.append("plane %d line %d words %d to %d share a bank" % (plane, line, column, column + 2))
    return failures


# ----------------------------------------------------------------------------
# Base window
# ----------------------------------------------------------------------------

def texture_columns(config, enh_x):
    columns = set()
    for plane in (LUMA, CB, CR):
        size = mb_size(plane)
        width = size * config.base_width
        for x in range(size * enh_x, size * enh_x + size):
            i = position(config.ratio, x) >> 4
            for tap in range(4):
                columns.add(clamp(i - 1 + tap, 0, width - 1) // size)
    return columns


def reference_columns(config, enh_x):
    columns = set()
    for plane in (LUMA, CB, CR):
        size = mb_size(plane)
        width = size * config.base_width
        for x in range(size * enh_x, size * enh_x + size):
            columns.add(reference(position(config.ratio, x), width) // size)
    return columns


def reference_rows(config, enh_y):
    rows = set()
    for plane in (LUMA, CB, CR):
        size = mb_size(plane)
        height = size * config.base_height
        for y in range(size * enh_y, size * enh_y + size):
            rows.add(reference(position(config.ratio, y), height) // size)
    return rows


def last_sweep(config, row):
    if config.ratio:
        sweep = 3 * (row // 2) + 1 + row % 2
    else:
        sweep = 2 * row + 1
    return min(sweep, config.enh_height - 1)


RELEASE_CACHE = {}


def release_jobs(config):
    # The job named for a base MB is the first of its last sweep that no longer
    # needs it, or the sweep's last job. Its reads must end too, so a release
    # trails the last user by one job.
    key = (config.ratio, config.base_width, config.base_height, config.enh_height)
    if key not in RELEASE_CACHE:
        RELEASE_CACHE[key] = build_release_jobs(config)
    return RELEASE_CACHE[key]


def build_release_jobs(config):
    width = config.enh_width
    texture = [texture_columns(config, enh_x) for enh_x in range(width)]
    columns = [reference_columns(config, enh_x) for enh_x in range(width)]
    rows = [reference_rows(config, enh_y) for enh_y in range(config.enh_height)]
    needs = []
    for enh_y in range(config.enh_height):
        row = texture_row(config, enh_y)
        needs.append([{(row, column) for column in texture[enh_x]}
                      | {(base_row, column) for base_row in rows[enh_y] for column in columns[enh_x]}
                      for enh_x in range(width)])
    release = {}
    for row in range(config.base_height):
        sweep = last_sweep(config, row)
        for column in range(config.base_width):
            using = [enh_x for enh_x in range(width) if (row, column) in needs[sweep][enh_x]]
            after = using[-1] + 1 if using else 0
            release[(row, column)] = sweep * width + min(after, width - 1)
    return needs, release


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

def stream_jobs(configs):
    needs = []
    release_of = []
    rows = []
    mb_offset = 0
    job_offset = 0
    for config in configs:
        picture_needs, release = release_jobs(config)
        for enh_y in range(config.enh_height):
            rows.append((job_offset + enh_y * config.enh_width, config.enh_width))
            for enh_x in range(config.enh_width):
                needs.append(sorted(mb_offset + row * config.base_width + column
                                    for row, column in picture_needs[enh_y][enh_x]))
        for row in range(config.base_height):
            for column in range(config.base_width):
                release_of.append(job_offset + release[(row, column)])
        mb_offset += config.base_mbs
        job_offset += config.enh_mbs
    return needs, release_of, rows


def simulate(configs, lanes, source_period=None, request_period=None):
    # simplified: info word with beat 0
    # simplified: reads end with the job
    # simplified: no path pipeline latency
    # simplified: no source catch-up after stalls
    # simplified: requester starts at first MB
    job_cycles = MB_SAMPLES / lanes
    needs, release_of, rows = stream_jobs(configs)
    need_last = [need[-1] for need in needs]

    # intake, one MB at a time
    intake_start = []
    intake_end = []

    def take(mb):
        start = 0.0
        if mb:
            start = intake_end[mb - 1]
            if source_period is not None:
                start = max(start, intake_start[mb - 1] + source_period)
        if mb >= LB_SLOTS:
            holder = release_of[mb - LB_SLOTS]
            if holder >= len(job_end):
                raise RuntimeError("window deadlock at base MB %d" % mb)
            start = max(start, job_end[holder])
        intake_start.append(start)
        intake_end.append(start + MB_WORDS)

    # jobs and requests
    job_start = []
    job_end = []
    request = []
    send_start = []
    send_end = []
    for job, last in enumerate(need_last):
        while len(intake_end) <= last:
            take(len(intake_end))
        start = intake_end[last]
        if job:
            start = max(start, job_end[-1])
        if job >= TILE_SLOTS:
            start = max(start, send_end[job - TILE_SLOTS])
        job_start.append(start)
        job_end.append(start + job_cycles)

        if request_period is None:
            asked = send_start[-1] if job else 0.0
        elif job:
            asked = max(request[-1] + request_period, send_start[-1])
        else:
            asked = job_end[0] - REQUEST_LATENCY
        request.append(asked)
        first = max(asked + REQUEST_LATENCY, job_end[-1])
        if job:
            first = max(first, send_end[-1])
        send_start.append(first)
        send_end.append(first + TILE_BEATS)

    periods = []
    previous = send_end[0] - (request_period or job_cycles)
    for first_job, width in rows:
        last = send_end[first_job + width - 1]
        periods.append((last - previous) / width)
        previous = last

    return {
        "needs": needs,
        "mb_cycles": (send_end[-1] - send_end[0]) / (len(need_last) - 1),
        "row_periods": periods,
        "intake_start": intake_start,
        "intake_end": intake_end,
        "job_start": job_start,
        "job_end": job_end,
    }


def full_size(ratio):
    if ratio:
        return Config(1, 120, 68, 102)
    return Config(0, 120, 68, 135)


def slowest_source(configs, lanes, skip_rows=0, low=96, high=1024):
    # binary search, assumes the row period grows with the source period
    def keeps_up(period):
        result = simulate(configs, lanes, source_period=period, request_period=REQUEST_SLOT)
        return max(result["row_periods"][skip_rows:]) <= REQUEST_SLOT + 1e-6

    if not keeps_up(low):
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if keeps_up(middle):
            low = middle
        else:
            high = middle
    return low

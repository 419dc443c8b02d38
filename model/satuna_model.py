# Satuna-CSE reference model

RESET_VALUES = {
    0x00: 0x5C5E,
    0x12: 1,
    0x13: 1,
    0x18: 0x0404,
    0x19: 64,
    0x20: 0x1000,
    0x21: 0x1000,
    0x22: 0x1000,
    0x23: 0x1000,
    0x24: 0x1000,
    0x25: 0x1000,
}

# register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
LINE_CYCLES_MAX = 0x03
LABELS_CLOUD_MAX = 0x04
LABELS_SHADOW_MAX = 0x05
RECORDS_DROPPED = 0x06
FRAME_COUNT = 0x07
LINE_Y = 0x08
MATCH_COUNT = 0x09
QUEUE_DROPS = 0x0A
TABLE_DROPS = 0x0B
LUT_ADDR = 0x10
LUT_DATA = 0x11
MIN_SIZE_CLOUD = 0x12
MIN_SIZE_SHADOW = 0x13
T_SURFACE = 0x14
LAPSE = 0x15
SUN_X = 0x16
SUN_Y = 0x17
TOLERANCE = 0x18
EXPIRY = 0x19
GAIN = 0x20
OFFSET = 0x28
UNIT = 0x40

# status bits
MARKER_ERROR = 1 << 0
LINE_OVERRUN = 1 << 1
CLOUD_LABEL_OVERFLOW = 1 << 2
SHADOW_LABEL_OVERFLOW = 1 << 3
QUEUE_DROP = 1 << 4
TABLE_DROP = 1 << 5
RECORD_DROP = 1 << 6
MBIST_DONE = 1 << 8
MBIST_FAIL = 1 << 9

# result bus markers
MARK_LINE = 0x01
MARK_FRAME = 0x03
MARK_RESET = 0x80

# record types
REC_CLOUD = 1
REC_SHADOW = 2
REC_MATCH = 3
REC_SUMMARY = 4

COUNT_MAX = (1 << 18) - 1
LINE_PIXELS_MAX = 2048
COVER_MAX = 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unit_register(unit, offset):
    return UNIT + 8 * unit + offset


class Config:
    """Register file and LUT contents as the pixel pipeline sees them."""

    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.lut = [None] * 256

    def copy(self):
        other = Config()
        other.registers = dict(self.registers)
        other.lut = list(self.lut)
        return other

    def __getitem__(self, address):
        return self.registers.get(address, 0)

    def __setitem__(self, address, value):
        self.registers[address] = value & 0xFFFF


# calibration and tests

def calibrate(config, samples):
    reflectance = []
    for band in range(6):
        gain = config[GAIN + band]
        offset = signed16(config[OFFSET + band])
        value = ((samples[band] * gain) >> 12) + offset
        reflectance.append(min(max(value, 0), 65535))
    temperature = config.lut[samples[5] >> 4]
    if temperature is None:
        raise ValueError("pixel reads LUT entry %d that was never written" % (samples[5] >> 4))
    return reflectance, temperature


def operand(select, values):
    mode = select >> 6
    first = values[(select >> 3) & 7]
    second = values[select & 7]
    if mode == 0:
        return first
    if mode == 1:
        return first + second
    if mode == 2:
        return first - second
    return 4096


def classify(config, samples):
    reflectance, temperature = calibrate(config, samples)
    values = reflectance + [temperature, 0]
    cloud = 0
    shadow = 0
    for unit in range(8):
        control = config[unit_register(unit, 0)]
        if not control & 0x200:
            continue
        index = 0
        for test in range(3):
            select = config[unit_register(unit, 1 + 2 * test)]
            coefficients = config[unit_register(unit, 2 + 2 * test)]
            left = (coefficients & 0xFF) * operand(select & 0xFF, values)
            right = (coefficients >> 8) * operand(select >> 8, values)
            if left >= right:
                index |= 1 << test
        flag = (control >> index) & 1
        if control & 0x100:
            shadow |= flag
        else:
            cloud |= flag
    return (shadow << 1) | cloud, temperature


# components

class Component:
    def __init__(self, plane):
        self.plane = plane
        self.count = 0
        self.x_min = self.y_min = 1 << 30
        self.x_max = self.y_max = -1
        self.top_temperature = 0xFFFF
        self.last_row = -1
        self.last_x = -1
        self.close_key = None
        self.ident = None

    def add(self, x, row, y, temperature):
        self.count += 1
        self.x_min = min(self.x_min, x)
        self.x_max = max(self.x_max, x)
        self.y_min = min(self.y_min, y)
        self.y_max = max(self.y_max, y)
        if row > self.last_row:
            self.last_row = row
            self.last_x = x
        elif row == self.last_row:
            self.last_x = max(self.last_x, x)
        self.top_temperature = min(self.top_temperature, temperature)

    def words(self):
        count = min(self.count, COUNT_MAX)
        kind = REC_CLOUD if self.plane == 0 else REC_SHADOW
        temperature = self.top_temperature if self.plane == 0 else 0
        return [
            (kind << 28) | (self.ident << 16) | temperature,
            (self.x_min << 21) | (self.x_max << 10) | (count >> 8),
            (self.y_min << 20) | (self.y_max << 8) | (count & 0xFF),
        ]


def label_plane(lines, plane):
    """8-connected components of one plane of a frame, in raster order of first pixel.

    Rows are the frame's lines in order, and a box takes its y from the receiver's line numbers,
    which skip the line of a frame marker whose own pixel was dropped.
    """
    parent = {}

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(first, second):
        first = find(first)
        second = find(second)
        if first != second:
            if first < second:
                parent[second] = first
            else:
                parent[first] = second

    bit = 1 << plane
    for y, line in enumerate(lines):
        for x, (mask, _) in enumerate(line.pixels):
            if not mask & bit:
                continue
            node = (y, x)
            parent[node] = node
            if x > 0 and line.pixels[x - 1][0] & bit:
                union(node, (y, x - 1))
            if y > 0:
                above = lines[y - 1].pixels
                for dx in (-1, 0, 1):
                    if 0 <= x + dx < len(above) and above[x + dx][0] & bit:
                        union(node, (y - 1, x + dx))

    components = {}
    for y, line in enumerate(lines):
        for x, (mask, temperature) in enumerate(line.pixels):
            if mask & bit:
                root = find((y, x))
                if root not in components:
                    components[root] = Component(plane)
                components[root].add(x, y, line.y, temperature)
    return list(components.values())


def closure_order(components, lines, frame_ended):
    """Components that close, in closure order, each with its close_key.

    A component closes when the scan of the line below its last line has passed x+1, x
    being its rightmost pixel on its last line, or at the end of that line when x+1 lies
    beyond it. Components on the last line of a frame close at the next frame marker, in
    order of x. Closures that fall together are taken from left to right.
    """
    closed = []
    last = len(lines) - 1
    for component in components:
        y = component.last_row
        x = component.last_x
        if y == last:
            if not frame_ended:
                continue
            component.close_key = (y + 1, 1 << 20, x)
        else:
            length = len(lines[y + 1].pixels)
            component.close_key = (y + 1, min(x + 1, length), x)
        closed.append(component)
    closed.sort(key=lambda component: component.close_key)
    return closed


def cloud_cover(lines):
    """Cloud pixels of a frame in units of 64, rounded down and saturating."""
    count = sum(mask & 1 for line in lines for mask, _ in line.pixels)
    return min(count >> 6, COVER_MAX)


# shadow projection and match

TABLE_ENTRIES = 480
QUEUE_PER_LINE = 8
PROJECTION = 1
SHADOW = 2


def centre(component):
    return ((component.x_min + component.x_max) >> 1, (component.y_min + component.y_max) >> 1)


def projected_centre(config, cloud):
    """Centre of the shadow predicted for a cloud."""
    temperature = cloud.top_temperature
    height = 0
    if temperature < config[T_SURFACE]:
        height = ((config[T_SURFACE] - temperature) * config[LAPSE]) >> 8
        height = min(height, 0xFFFF)
    offset_x = (height * signed16(config[SUN_X])) >> 12
    offset_y = (height * signed16(config[SUN_Y])) >> 12
    x, y = centre(cloud)
    return (min(max(x + offset_x, -4096), 4095), min(max(y + offset_y, -8192), 8191))


def within(config, first, second):
    return (abs(first[0] - second[0]) <= (config[TOLERANCE] & 0xFF)
            and abs(first[1] - second[1]) <= (config[TOLERANCE] >> 8))


class Entry:
    def __init__(self, kind, point, ident, epoch, line):
        self.kind = kind
        self.point = point
        self.ident = ident
        self.epoch = epoch
        self.line = line


class Matcher:
    """Projection table and the once-a-line sweep, batch by batch."""

    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.high_water = 0
        self.records = []
        self.table_drops = 0

    def process_line(self, config, number, epoch, clouds, shadows):
        expiry = config[EXPIRY]
        clouds = clouds[:QUEUE_PER_LINE]
        shadows = shadows[:QUEUE_PER_LINE]
        batches = max((len(clouds) + 1) // 2, (len(shadows) + 1) // 2, 1)
        for batch in range(batches):
            queue = [(PROJECTION, cloud, projected_centre(config, cloud)) for cloud in clouds[2 * batch:2 * batch + 2]]
            queue += [(SHADOW, shadow, centre(shadow)) for shadow in shadows[2 * batch:2 * batch + 2]]
            paired = [False] * len(queue)

            # sweep the table
            for address in range(self.high_water):
                entry = self.table[address]
                if entry is None:
                    continue
                if entry.epoch not in (epoch, (epoch - 1) & 3) or ((number - entry.line) & 0xFFFF) > expiry:
                    self.table[address] = None
                    continue
                for slot, (kind, component, point) in enumerate(queue):
                    if paired[slot] or kind == entry.kind or component.epoch != entry.epoch:
                        continue
                    if within(config, entry.point, point):
                        paired[slot] = True
                        self.table[address] = None
                        if kind == SHADOW:
                            self.match(entry.ident, component.ident)
                        else:
                            self.match(component.ident, entry.ident)
                        break

            # pair clouds and shadows of the queue
            for slot, (kind, cloud, point) in enumerate(queue):
                if kind != PROJECTION or paired[slot]:
                    continue
                for other, (other_kind, shadow, other_point) in enumerate(queue):
                    if other_kind != SHADOW or paired[other] or shadow.epoch != cloud.epoch:
                        continue
                    if within(config, point, other_point):
                        paired[slot] = True
                        paired[other] = True
                        self.match(cloud.ident, shadow.ident)
                        break

            # insert what is left
            for slot, (kind, component, point) in enumerate(queue):
                if paired[slot]:
                    continue
                free = [address for address in range(TABLE_ENTRIES) if self.table[address] is None]
                if not free:
                    self.table_drops += 1
                    continue
                self.table[free[0]] = Entry(kind, point, component.ident, component.epoch, number)
                self.high_water = max(self.high_water, free[0] + 1)

    def match(self, cloud, shadow):
        self.records.append([(REC_MATCH << 28) | (cloud << 16) | (shadow << 4)])


# chip

# Closures of one plane closer than this in scan order may find the record holder full.
CLOSURE_SPACING = 8

# registers that the processing of a line reads one line after the line's own setup
MATCH_SETUP = (T_SURFACE, LAPSE, SUN_X, SUN_Y, TOLERANCE, EXPIRY)


class Line:
    def __init__(self, y, config, bus_line, index, epoch):
        self.y = y
        self.config = config
        self.bus_line = bus_line
        self.index = index
        self.epoch = epoch
        self.pixels = []


class Frame:
    def __init__(self, number, epoch):
        self.number = number
        self.epoch = epoch
        self.lines = []


class Segment:
    """Everything the result bus carries between two resets of the pixel domain."""

    def __init__(self, truncated):
        self.truncated = truncated
        self.stream = []
        self.records = {REC_CLOUD: [], REC_SHADOW: [], REC_MATCH: [], REC_SUMMARY: []}


class Chip:
    """Port-level model: feed it bus cycles, register writes and resets in order.

    With exact set, the model refuses stimulus whose records would depend on timing that
    the interface leaves open: closures of one plane closer than spacing pixels in scan
    order, which may find the record holder full, or a change of the match setup while
    closures of the previous frame are still pending.
    """

    def __init__(self, exact=True, spacing=CLOSURE_SPACING):
        self.exact = exact
        self.spacing = spacing
        self.config = Config()
        self.segments = []
        self.bus_line = 0
        self.segment = None
        self.reset_chip()

    # resets

    def reset_chip(self):
        if self.segment is not None:
            self.end_segment()
        lut = self.config.lut
        self.config = Config()
        self.config.lut = lut
        self.frame_count = 0
        self.line_y = 0
        self.status = 0
        self.matches = 0
        self.queue_drops = 0
        self.table_drops = 0
        self.start_segment()

    def start_segment(self):
        self.segment = Segment(False)
        self.segments.append(self.segment)
        self.waiting_frame = True
        self.skipping = False
        self.frame = None
        self.line = None
        self.pair = 0
        self.pixel = []
        self.x = 0
        self.y = 0
        self.receiver_frames = 0
        self.frames_begun = 0
        self.opening = None
        self.lines = []
        self.closures = {}
        self.next_ident = [0, 0]

    def end_segment(self):
        """Close the open frame without a frame marker and run the matcher over every line."""
        self.close_frame(ended=False)
        matcher = Matcher()
        for line in self.lines:
            clouds, shadows = self.closures.get(line.index, ([], []))
            if self.exact and line.index + 1 < len(self.lines):
                following = self.lines[line.index + 1].config
                changed = [address for address in MATCH_SETUP if following[address] != line.config[address]]
                if changed and (clouds or shadows):
                    raise ValueError("match setup changes while line %d is processed" % line.index)
            matcher.process_line(line.config, line.index & 0xFFFF, line.epoch, clouds, shadows)
        if len(self.lines) and self.lines[-1].index + 1 in self.closures:
            raise ValueError("closures after the last line")
        self.segment.records[REC_MATCH] += matcher.records
        self.matches = min(self.matches + len(matcher.records), 0xFFFF)
        self.table_drops = min(self.table_drops + matcher.table_drops, 0xFFFF)
        if matcher.table_drops:
            self.status |= TABLE_DROP

    def mark_truncated(self):
        self.segment.truncated = True

    # registers

    def write(self, address, value):
        if address == CONTROL:
            if value & 1:
                self.end_segment()
            if value & 2:
                self.status = 0
                self.frame_count = 0
                self.matches = 0
                self.queue_drops = 0
                self.table_drops = 0
            if value & 1:
                self.start_segment()
            return
        self.config[address] = value

    def write_lut(self, index, value):
        self.config.lut[index & 0xFF] = value & 0xFFFF

    # sample bus

    def cycle(self, valid, line, frame, data):
        if not valid:
            return
        if self.waiting_frame:
            if not (line and frame):
                return
            self.waiting_frame = False
            self.frame_marker()
        elif line and frame:
            if self.pair != 0:
                self.flag_error()
            self.frame_marker()
        elif frame:
            self.flag_error()
            self.pair = 0
            self.pixel = []
            self.skipping = True
            return
        elif line:
            if self.pair != 0:
                self.flag_error()
            self.line_marker()
        elif self.skipping:
            return
        elif self.pair == 0 and self.x >= LINE_PIXELS_MAX:
            self.flag_error()
            self.skipping = True
            return
        self.pixel.append(data)
        self.pair += 1
        if self.pair == 3:
            samples = []
            for word in self.pixel:
                samples += [word & 0xFFF, (word >> 12) & 0xFFF]
            self.pair = 0
            self.pixel = []
            self.x += 1
            self.open_pending()
            self.line.pixels.append(classify(self.line.config, samples))

    def flag_error(self):
        self.status |= MARKER_ERROR

    # The receiver counts a frame marker at once, but the frame or line begins with the
    # marker's first complete pixel. A frame marker whose pixel is dropped begins nothing, so
    # its line is numbered as the next line of the open frame, and y restarts at 0 only when
    # the pixel is kept.
    def frame_marker(self):
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.receiver_frames = (self.receiver_frames + 1) & 0xFFFF
        self.restart_line(self.y + 1)
        self.opening = "frame"

    def line_marker(self):
        self.restart_line(self.y + 1)
        self.opening = "line"

    def restart_line(self, y):
        self.skipping = False
        self.y = y & 0xFFF
        self.x = 0
        self.pair = 0
        self.pixel = []

    def open_pending(self):
        opening = self.opening
        self.opening = None
        if opening == "frame":
            self.y = 0
            self.start_frame()
        elif opening == "line" and self.frame is None:
            raise ValueError("the first frame marker after a reset lost its pixel, and the interface "
                             "does not say what becomes of the lines that follow it")
        if opening is not None:
            self.start_line()

    def start_frame(self):
        if self.frame is not None:
            self.close_frame(ended=True)
        self.frame = Frame(self.receiver_frames, self.frames_begun & 3)
        self.frames_begun += 1

    def start_line(self):
        self.finish_line()
        self.line = Line(self.y, self.config.copy(), self.bus_line, len(self.lines), self.frame.epoch)
        self.lines.append(self.line)
        self.frame.lines.append(self.line)

    def finish_line(self):
        line = self.line
        if line is None:
            return
        code = MARK_FRAME if line is self.frame.lines[0] else MARK_LINE
        self.segment.stream.append(("marker", code, line.bus_line))
        masks = [mask for mask, _ in line.pixels]
        masks += [0] * (-len(masks) % 4)
        for index in range(0, len(masks), 4):
            byte = masks[index] | masks[index + 1] << 2 | masks[index + 2] << 4 | masks[index + 3] << 6
            self.segment.stream.append(("mask", byte, None))
        self.line_y = line.y

    def close_frame(self, ended):
        """Close a frame at its successor's marker (ended) or at a reset or the end of a run.

        Components on the last line close during the next frame's first line, in order of
        x, after the summary of the frame has been made.
        """
        frame = self.frame
        if frame is None:
            return
        self.finish_line()
        self.line = None
        lines = frame.lines
        next_index = len(self.lines)
        exact = self.exact and not self.segment.truncated
        intake = {}
        for plane in (0, 1):
            components = closure_order(label_plane(lines, plane), lines, ended)
            previous = None
            for component in components:
                y, _, x = component.close_key
                at_marker = y == len(lines)
                index = next_index if at_marker else lines[y].index
                config = self.config if at_marker else lines[y].config
                if exact and at_marker and config[MIN_SIZE_CLOUD + plane] != lines[-1].config[MIN_SIZE_CLOUD + plane]:
                    raise ValueError("MIN_SIZE changes while closures at a frame marker are pending")
                if component.count < config[MIN_SIZE_CLOUD + plane]:
                    continue

                # the scan closes a component at x+1 of the line below its last line
                position = (index, x + 1)
                if exact and previous is not None:
                    distance = position[1] - previous[1]
                    if position[0] == previous[0] + 1:
                        distance += LINE_PIXELS_MAX
                    if position[0] <= previous[0] + 1 and distance < self.spacing:
                        raise ValueError("closures of plane %d too close at line %d, x %d and %d"
                                         % (plane, y, previous[1], position[1]))
                previous = position
                component.ident = self.next_ident[plane] & 0xFFF
                component.epoch = frame.epoch
                self.next_ident[plane] += 1
                self.segment.records[REC_CLOUD + plane].append(component.words())
                self.closures.setdefault(index, ([], []))[plane].append(component)
                intake.setdefault(index, [0, 0])[plane] += 1

        # closures beyond the queue of a line get no search
        for index in sorted(intake):
            if index < next_index:
                self.queue_drop(intake[index])
        if ended:
            self.next_ident = [0, 0]
            summary = (REC_SUMMARY << 28) | ((frame.number & 0xFFF) << 16) | ((self.status & 0xFF) << 8)
            self.segment.records[REC_SUMMARY].append([summary, cloud_cover(lines)])
        if next_index in intake:
            self.queue_drop(intake[next_index])
        self.frame = None

    def queue_drop(self, counts):
        drops = sum(max(0, count - QUEUE_PER_LINE) for count in counts)
        if drops:
            self.queue_drops = min(self.queue_drops + drops, 0xFFFF)
            self.status |= QUEUE_DROP

    def finish(self):
        """End of a run: the last frame stays open, since no frame marker follows it."""
        self.end_segment()
        self.segment = None

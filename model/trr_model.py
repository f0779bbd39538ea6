MASK24 = (1 << 24) - 1
STAGES = 256
TAPS = 7
SPAN = 768
LINE_BEATS = 256
LINE_PIXELS = 512
PIXEL_MAX = 4095
READBACK_LIMIT = 4

# REGISTER ADDRESSES
CONTROL = 0x00
STATUS = 0x01
LINE_PITCH = 0x02
ALONG_CLAMP = 0x03
CROSS_CLAMP = 0x04
LINE_COUNT = 0x05
ZONE_OFFSET = 0x08

# STATUS BITS
SHORT_LINE = 0x1
LONG_LINE = 0x2
BAD_ADDRESS = 0x4
READBACK_OVERFLOW = 0x8


# FIELDS AND CONVERSIONS
def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & 0x800000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def record(along, cross, yaw):
    return (along & MASK24) | (cross & MASK24) << 24 | (yaw & 0xFFFF) << 48


def record_fields(word):
    return word & MASK24, (word >> 24) & MASK24, signed16(word >> 48)


def write_command(address, data):
    return (address & 0x7F) << 24 | (data & MASK24)


def read_command(address, data=0):
    return 1 << 31 | (address & 0x7F) << 24 | (data & MASK24)


def zone_starts(zones):
    return [z * LINE_BEATS // zones for z in range(zones)]


def column_zones(zones):
    starts = zone_starts(zones)
    table = []
    for column in range(LINE_PIXELS):
        beat = column // 2
        table.append(max(z for z in range(zones) if starts[z] <= beat))
    return table


def yaw_term(yaw, offset):
    return (yaw * offset + 128) >> 8


class Registers:
    def __init__(self, zones):
        self.line_pitch = 0x000100
        self.along_clamp = 768
        self.cross_clamp = 768
        self.zone_offsets = [0] * zones  # raw 16-bit codes

    def copy(self):
        other = Registers(len(self.zone_offsets))
        other.line_pitch = self.line_pitch
        other.along_clamp = self.along_clamp
        other.cross_clamp = self.cross_clamp
        other.zone_offsets = list(self.zone_offsets)
        return other


def as_registers(config, zones):
    if isinstance(config, Registers):
        return config
    registers = Registers(zones)
    registers.line_pitch = config.get("line_pitch", registers.line_pitch) & MASK24
    registers.along_clamp = config.get("along_clamp", registers.along_clamp) & 0x3FF
    registers.cross_clamp = config.get("cross_clamp", registers.cross_clamp) & 0x3FF
    offsets = config.get("zone_offsets", registers.zone_offsets)
    registers.zone_offsets = [offset & 0xFFFF for offset in offsets]
    return registers


# KERNEL SYNTHESIS
def deviations(records_window, config, zones):
    """Unclamped deviation of every stage: (cross list, one along list per zone).

    records_window[s] is the record of line n - s, or None where that line
    lies before line 0 of the swath. Missing entries past the end are None.
    """
    config = as_registers(config, zones)
    along_now, cross_now, yaw_now = record_fields(records_window[0])
    offsets = [signed16(offset) for offset in config.zone_offsets[:zones]]
    on_path_yaw = [yaw_term(yaw_now, offset) for offset in offsets]
    cross = []
    along = [[] for _ in range(zones)]
    for stage in range(STAGES):
        word = records_window[stage] if stage < len(records_window) else None
        if word is None:
            cross.append(0)
            for zone in range(zones):
                along[zone].append(on_path_yaw[zone])
            continue
        along_then, cross_then, yaw_then = record_fields(word)
        path = (along_now - stage * config.line_pitch) & MASK24
        deviation = signed24(along_then - path)
        cross.append(signed24(cross_then - cross_now))
        for zone in range(zones):
            along[zone].append(deviation + yaw_term(yaw_then, offsets[zone]))
    return cross, along


def accumulate(stage_deviations, clamp):
    limit = min(clamp, SPAN)
    acc = [0] * TAPS
    for d in stage_deviations:
        d = max(-limit, min(limit, d))
        base = d >> 8
        fraction = d & 0xFF
        acc[base + 3] += 256 - fraction
        # At d = +768 the second bin is 7, which does not exist, and its weight is zero.
        if base + 4 < TAPS:
            acc[base + 4] += fraction
    return acc


def normalize(acc):
    return [(value + 128) >> 8 for value in acc]


def kernels(records_window, config, zones):
    """Weights of line n: (cross kernel, list of along kernels by zone)."""
    config = as_registers(config, zones)
    cross, along = deviations(records_window, config, zones)
    cross_kernel = normalize(accumulate(cross, config.cross_clamp))
    along_kernels = [normalize(accumulate(values, config.along_clamp)) for values in along]
    return cross_kernel, along_kernels


# PIXEL PASSES
def vertical(along_kernels, lines, zone_table):
    """lines[k] is input line m + k - 3 as 512 pixels."""
    result = []
    for column in range(LINE_PIXELS):
        weights = along_kernels[zone_table[column]]
        acc = 0
        for k in range(TAPS):
            acc += weights[k] * lines[k][column]
        result.append((acc + 64) >> 7)
    return result


def horizontal(cross_kernel, row):
    result = []
    last = LINE_PIXELS - 1
    for column in range(LINE_PIXELS):
        acc = 0
        for k in range(TAPS):
            source = min(max(column + k - 3, 0), last)
            acc += cross_kernel[k] * row[source]
        result.append(min(PIXEL_MAX, (acc + 256) >> 9))
    return result


def smear(cross_kernel, along_kernels, lines, zones):
    return horizontal(cross_kernel, vertical(along_kernels, lines, column_zones(zones)))


def line_beats(pixels):
    beats = []
    for beat in range(LINE_BEATS):
        data = pixels[2 * beat] | pixels[2 * beat + 1] << 16
        beats.append((0, 1 if beat == LINE_BEATS - 1 else 0, data))
    return beats


def pixels_of(beats):
    """Pixels of one pixel packet after padding of a short line and cutting of a long one."""
    pixels = []
    for _, _, data in beats[:LINE_BEATS]:
        pixels.append(data & 0xFFF)
        pixels.append((data >> 16) & 0xFFF)
    pixels += [pixels[-1]] * (LINE_PIXELS - len(pixels))
    return pixels


# STREAM LEVEL
class Renderer:
    def __init__(self, records, zones=4):
        self.zones = zones
        self.zone_table = column_zones(zones)
        self.records = list(records)
        self.shadow = Registers(zones)
        self.active = Registers(zones)
        self.live_status = 0
        self.active_status = 0
        self.line_count = MASK24  # reset value, never read
        self.framed = False
        self.swath_start = True
        self.requests = []
        self.gap_requests = 0
        self.next_record = 0
        self.swath_records = []
        self.swath_lines = []
        self.swath_kernels = []
        self.packet = []
        self.stopped = False
        self.output = []
        self.line_log = []

    def beat(self, tuser, tlast, tdata):
        if self.stopped:
            return
        self.packet.append((tuser & 1, tlast & 1, tdata & 0xFFFFFFFF))
        if tlast & 1:
            packet = self.packet
            self.packet = []
            if packet[0][0]:
                self.configuration(packet)
            elif self.framed:
                self.line(packet)

    def finish(self):
        if self.packet and not self.stopped:
            raise ValueError("segment ends inside a packet")
        return self.output

    # Configuration
    def known(self, address):
        if address in (CONTROL, STATUS, LINE_PITCH, ALONG_CLAMP, CROSS_CLAMP, LINE_COUNT):
            return True
        return ZONE_OFFSET <= address < ZONE_OFFSET + self.zones

    def configuration(self, packet):
        for _, _, command in packet:
            self.command(command)
        self.framed = True

    def command(self, word):
        address = (word >> 24) & 0x7F
        data = word & MASK24
        if not self.known(address):
            self.live_status |= BAD_ADDRESS
        if word >> 31:
            if self.gap_requests < READBACK_LIMIT:
                self.requests.append(word)
            else:
                self.live_status |= READBACK_OVERFLOW
            self.gap_requests += 1
            return
        if address == CONTROL:
            if data & 1:
                self.swath_start = True
        elif address == STATUS:
            self.live_status &= ~(data & 0xF)
        elif address == LINE_PITCH:
            self.shadow.line_pitch = data
        elif address == ALONG_CLAMP:
            self.shadow.along_clamp = data & 0x3FF
        elif address == CROSS_CLAMP:
            self.shadow.cross_clamp = data & 0x3FF
        elif ZONE_OFFSET <= address < ZONE_OFFSET + self.zones:
            self.shadow.zone_offsets[address - ZONE_OFFSET] = data & 0xFFFF

    def readback_value(self, address):
        if address == STATUS:
            return self.active_status
        if address == LINE_PITCH:
            return self.active.line_pitch
        if address == ALONG_CLAMP:
            return self.active.along_clamp
        if address == CROSS_CLAMP:
            return self.active.cross_clamp
        if address == LINE_COUNT:
            return self.line_count
        if ZONE_OFFSET <= address < ZONE_OFFSET + self.zones:
            return self.active.zone_offsets[address - ZONE_OFFSET]
        return 0

    # Lines
    def line(self, packet):
        if self.next_record >= len(self.records):
            self.stopped = True
            return
        pixels = pixels_of(packet)

        # line start
        if self.swath_start:
            self.swath_start = False
            self.swath_records = []
            self.swath_lines = []
            self.swath_kernels = []
        self.active = self.shadow.copy()
        self.active_status = self.live_status
        self.line_count = (self.line_count + 1) & MASK24
        for word in self.requests:
            value = self.readback_value((word >> 24) & 0x7F)
            self.output.append((1, 1, (word & 0xFF000000) | value))
        self.requests = []
        self.gap_requests = 0

        # kernel job
        n = len(self.swath_lines)
        self.swath_records.append(self.records[self.next_record])
        self.next_record += 1
        window = [self.swath_records[n - s] if s <= n else None for s in range(STAGES)]
        cross_kernel, along_kernels = kernels(window, self.active, self.zones)
        self.swath_kernels.append((cross_kernel, along_kernels))
        self.swath_lines.append(pixels)
        self.line_log.append({
            "swath_line": n,
            "window": window,
            "registers": self.active,
            "cross_kernel": cross_kernel,
            "along_kernels": along_kernels,
        })

        # output line n - 3
        if n >= 3:
            m = n - 3
            lines = [self.swath_lines[max(m + k - 3, 0)] for k in range(TAPS)]
            cross_kernel, along_kernels = self.swath_kernels[m]
            result = horizontal(cross_kernel, vertical(along_kernels, lines, self.zone_table))
            self.output.extend(line_beats(result))

        # events of this line show from the next line start on
        if len(packet) < LINE_BEATS:
            self.live_status |= SHORT_LINE
        if len(packet) > LINE_BEATS:
            self.live_status |= LONG_LINE


def render(segment_ref_beats, segment_records, zones=4):
    """Output beats (tuser, tlast, tdata) of one segment, from a reset on."""
    renderer = Renderer(segment_records, zones)
    for tuser, tlast, tdata in segment_ref_beats:
        renderer.beat(tuser, tlast, tdata)
    return renderer.finish()

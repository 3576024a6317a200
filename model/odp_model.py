SOLVER_ITERATIONS = 2
PIXEL_MAX = 1023
GROUP_PIXELS = 4
TABLE_ENTRIES = 32
TABLE_RESET = 128
BACK_TABLE_BASE = 0x40
FRONT_TABLE_BASE = 0x60

# address: name, field mask, reset value
REGISTERS = {
    0x10: ("FRAME_ROWS", 0xFFF, 2160),
    0x11: ("LINE_GROUPS", 0xFF, 240),
    0x12: ("BACK_MIN", 0x3FF, 0),
    0x13: ("BACK_MAX", 0x3FF, 1023),
    0x14: ("FRONT_MIN", 0x3FF, 0),
    0x15: ("FRONT_MAX", 0x3FF, 1023),
    0x16: ("GAIN_BACK", 0xFF, 64),
    0x17: ("GAIN_FRONT", 0xFF, 64),
}

ADDRESSES = {name: address for address, (name, mask, reset) in REGISTERS.items()}


def default_registers():
    return {name: reset for name, mask, reset in REGISTERS.values()}


def default_tables():
    return {"back": [TABLE_RESET] * TABLE_ENTRIES, "front": [TABLE_RESET] * TABLE_ENTRIES}


def write_register(registers, tables, address, data):
    if address in REGISTERS:
        name, mask, reset = REGISTERS[address]
        registers[name] = data & mask
    elif BACK_TABLE_BASE <= address < BACK_TABLE_BASE + TABLE_ENTRIES:
        tables["back"][address - BACK_TABLE_BASE] = data & 0xFF
    elif FRONT_TABLE_BASE <= address < FRONT_TABLE_BASE + TABLE_ENTRIES:
        tables["front"][address - FRONT_TABLE_BASE] = data & 0xFF
    else:
        raise ValueError(f"address {address:#04x} is not a PCLK configuration register")


def wrap_signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def clamp(value, low, high):
    return min(max(value, low), high)


# pixels

def pack_pixel(red, green, blue):
    return (red & 0x3FF) << 20 | (green & 0x3FF) << 10 | (blue & 0x3FF)


def unpack_pixel(word):
    return (word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF


def luminance(red, green, blue):
    return (5 * red + 9 * green + 2 * blue) >> 4


def back_targets(pixels):
    height = len(pixels)
    width = len(pixels[0])
    luma = [[luminance(*pixel) for pixel in row] for row in pixels]

    # horizontal maximum, edge columns replicated
    row_max = []
    for row in luma:
        row_max.append([max(row[max(x - 1, 0)], row[x], row[min(x + 1, width - 1)]) for x in range(width)])

    # vertical maximum, edge rows replicated
    targets = []
    for r in range(height):
        above = row_max[max(r - 1, 0)]
        below = row_max[min(r + 1, height - 1)]
        targets.append([max(above[x], row_max[r][x], below[x]) for x in range(width)])
    return targets


# state code

# nearest code; 17 is odd, so no state lies halfway between two codes
def encode_state(state):
    return (state + 8) // 17


def decode_code(code):
    state = code * 17
    return state << 2 | state >> 6


def unpack_state_word(word):
    pixels = []
    for p in range(GROUP_PIXELS):
        field = (word >> (16 * p)) & 0xFFFF
        pixels.append(tuple((field >> shift) & 0xF for shift in (12, 8, 4, 0)))
    return pixels


def pack_state_word(codes):
    word = 0
    for p, (back, red, green, blue) in enumerate(codes):
        word |= (back << 12 | red << 8 | green << 4 | blue) << (16 * p)
    return word


def pack_drive(drives):
    back, red, green, blue = drives
    return back << 30 | red << 20 | green << 10 | blue


# solver

def predict(drive, state, table):
    index = 2 * ((drive >> 6) & 0xF) + (1 if drive >= state else 0)
    fraction = table[index]
    difference = wrap_signed(drive - state, 11)
    product = wrap_signed(difference * fraction, 19)
    return clamp(state + (product >> 8), 0, PIXEL_MAX)


def solve_pixel(targets, states, tables, registers, iterations=SOLVER_ITERATIONS):
    channel_tables = (tables["back"], tables["front"], tables["front"], tables["front"])
    gains = (registers["GAIN_BACK"],) + (registers["GAIN_FRONT"],) * 3
    lows = (registers["BACK_MIN"],) + (registers["FRONT_MIN"],) * 3
    highs = (registers["BACK_MAX"],) + (registers["FRONT_MAX"],) * 3
    drives = list(targets)

    for _ in range(iterations):
        predicted = [predict(drives[c], states[c], channel_tables[c]) for c in range(4)]

        errors = [wrap_signed(targets[0] - predicted[0], 11)]
        for c in range(1, 4):
            transmittance = (predicted[0] * predicted[c]) >> 10
            errors.append(wrap_signed(targets[c] - transmittance, 11))

        for c in range(4):
            correction = wrap_signed(errors[c] * gains[c], 19)
            drives[c] = clamp(drives[c] + (correction >> 6), lows[c], highs[c])

    final = [predict(drives[c], states[c], channel_tables[c]) for c in range(4)]
    return drives, [value >> 2 for value in final]


def solve_frame(pixels, rd_words, tables, registers, iterations=SOLVER_ITERATIONS):
    """Drive words and writeback words of one frame, in row order.

    pixels holds FRAME_ROWS rows of 4 x LINE_GROUPS (R, G, B) tuples. rd_words holds the frame's
    FRAME_ROWS x LINE_GROUPS state words in stream order, or is None for settled state.
    """
    rows = registers["FRAME_ROWS"]
    groups = registers["LINE_GROUPS"]
    width = GROUP_PIXELS * groups
    if len(pixels) != rows or any(len(row) != width for row in pixels):
        raise ValueError(f"frame is not {rows} rows of {width} pixels")
    if rd_words is not None and len(rd_words) != rows * groups:
        raise ValueError(f"read stream is not {rows * groups} words")

    back = back_targets(pixels)
    drive_words = []
    writeback_words = []
    for r in range(rows):
        for g in range(groups):
            fetched = None if rd_words is None else unpack_state_word(rd_words[r * groups + g])
            codes = []
            for p in range(GROUP_PIXELS):
                x = GROUP_PIXELS * g + p
                targets = (back[r][x],) + tuple(pixels[r][x])
                if fetched is None:
                    states = targets
                else:
                    states = tuple(decode_code(code) for code in fetched[p])
                drives, new_states = solve_pixel(targets, states, tables, registers, iterations)
                drive_words.append(pack_drive(drives))
                codes.append(tuple(encode_state(state) for state in new_states))
            writeback_words.append(pack_state_word(codes))
    return drive_words, writeback_words


def write_stream_rows(frames):
    """Rows of the state write stream of consecutive frames as (frame, row, words), in the order they leave.

    frames holds, for each frame in turn, the registers it was solved with and its writeback words. Row r leaves
    at the solved-row marker of row r + 1 and a frame's last row at row 0 of the next frame, after a geometry
    write for that frame has landed. Every row keeps the LINE_GROUPS of its own frame, and each frame gives
    exactly its own FRAME_ROWS rows.
    """
    rows = []
    for number, (registers, words) in enumerate(frames):
        groups = registers["LINE_GROUPS"]
        count = registers["FRAME_ROWS"]
        if len(words) != count * groups:
            raise ValueError(f"frame {number} has {len(words)} writeback words, not {count * groups}")
        for row in range(count):
            rows.append((number, row, words[row * groups:(row + 1) * groups]))
    return rows


# rclk registers of each revision

DEVICE = 0x0D5
STATUS_ADDRESS = 0x01
IRQ_ENABLE_ADDRESS = 0x02
TIMEOUT_ADDRESS = 0x03
TIMEOUT_RESET = 8192
PCLK_LOST, MCLK_LOST, ACCESS_TIMEOUT, PCLK_RESTARTED, MCLK_RESTARTED = 0, 1, 2, 3, 4
PCLK_READY, MCLK_READY, PCLK_ERROR = 8, 9, 10

# revision: sticky STATUS bits, and the STATUS bit that each IRQ_ENABLE bit enables
REVISIONS = {
    1: ((PCLK_LOST, MCLK_LOST, ACCESS_TIMEOUT), (PCLK_LOST, MCLK_LOST, ACCESS_TIMEOUT, PCLK_ERROR)),
    2: ((PCLK_LOST, MCLK_LOST, ACCESS_TIMEOUT, PCLK_RESTARTED, MCLK_RESTARTED),
        (PCLK_LOST, MCLK_LOST, ACCESS_TIMEOUT, PCLK_ERROR, PCLK_RESTARTED, MCLK_RESTARTED)),
}
# revisions 3 to 5, new layouts of mended RTL, have revision 2's register map
REVISIONS[3] = REVISIONS[2]
REVISIONS[4] = REVISIONS[2]
REVISIONS[5] = REVISIONS[2]


class RclkRegisters:
    """ID, STATUS, IRQ_ENABLE and TIMEOUT, one RCLK cycle at a time."""

    def __init__(self, revision=5):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not defined")
        self.revision = revision
        self.sticky_bits, self.irq_sources = REVISIONS[revision]
        self.reset()

    def reset(self):
        self.sticky = 0
        self.irq_enable = 0
        self.timeout = TIMEOUT_RESET
        self.live = 0

    # A bit that an event sets in the cycle of a write 1 to clear stays set.
    def cycle(self, events=(), write=None):
        sticky_mask = sum(1 << bit for bit in self.sticky_bits)
        setting = sum(1 << bit for bit in events) & sticky_mask
        clearing = 0
        if write is not None:
            address, data = write
            if address == STATUS_ADDRESS:
                clearing = data & sticky_mask
            elif address == IRQ_ENABLE_ADDRESS:
                self.irq_enable = data & ((1 << len(self.irq_sources)) - 1)
            elif address == TIMEOUT_ADDRESS:
                self.timeout = data & 0xFFFF
            else:
                raise ValueError(f"address {address:#04x} is not a writable RCLK register")
        self.sticky = setting | (self.sticky & ~clearing)

    def read(self, address):
        if address == 0x00:
            return DEVICE << 4 | self.revision
        if address == STATUS_ADDRESS:
            return self.live | self.sticky
        if address == IRQ_ENABLE_ADDRESS:
            return self.irq_enable
        if address == TIMEOUT_ADDRESS:
            return self.timeout
        raise ValueError(f"address {address:#04x} is not an RCLK register")

    def irq(self):
        status = self.read(STATUS_ADDRESS)
        return any(self.irq_enable >> n & 1 and status >> bit & 1 for n, bit in enumerate(self.irq_sources))


class RestartReport:
    """Whether a release of the PCLK datapath or the MCLK domain sets its restart bit."""

    def __init__(self):
        self.loss_flag = False
        self.loss_held = False

    # the loss flag is raised with the clock stopped and taken at the clock's return
    def loss(self):
        self.loss_flag = True

    def clock_return(self):
        self.loss_held = self.loss_held or self.loss_flag
        self.loss_flag = False

    def port_reset(self):
        self.loss_held = False

    def release(self):
        reported = self.loss_held
        self.loss_held = False
        return reported

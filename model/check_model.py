import sys

import odp_model as model

failures = []
count = 0


def expect(name, got, expected):
    global count
    count += 1
    if got == expected:
        return
    failures.append(name)
    if isinstance(got, list) and isinstance(expected, list) and len(got) == len(expected):
        index = next(i for i in range(len(got)) if got[i] != expected[i])
        print(f"mismatch: {name}, element {index}: got {show(got[index])}, expected {show(expected[index])}")
    else:
        print(f"mismatch: {name}: got {show(got)}, expected {show(expected)}")


def show(value):
    if isinstance(value, bool) or not isinstance(value, int):
        return repr(value)
    return f"{value:#x}"


def uniform_frame(rows, groups, pixel):
    return [[pixel] * (4 * groups) for _ in range(rows)]


def configuration(rows, groups, **values):
    registers = model.default_registers()
    registers.update(FRAME_ROWS=rows, LINE_GROUPS=groups, **values)
    return model.default_tables(), registers


def drive(back, red, green, blue):
    return back << 30 | red << 20 | green << 10 | blue


def group_word(pixel_code):
    return pixel_code * 0x0001000100010001


# luminance
expect("luminance red", model.luminance(1023, 0, 0), 319)
expect("luminance green", model.luminance(0, 1023, 0), 575)
expect("luminance blue", model.luminance(0, 0, 1023), 127)
expect("luminance white", model.luminance(1023, 1023, 1023), 1023)
expect("luminance mixed", model.luminance(100, 200, 300), 181)

# state code
expect("encode 8", model.encode_state(8), 0)
expect("encode 9", model.encode_state(9), 1)
expect("encode 136", model.encode_state(136), 8)
expect("encode 191", model.encode_state(191), 11)
expect("encode 246", model.encode_state(246), 14)
expect("encode 247", model.encode_state(247), 15)
expect("encode 255", model.encode_state(255), 15)
expect("decode 1", model.decode_code(1), 68)
expect("decode 8", model.decode_code(8), 546)
expect("decode 12", model.decode_code(12), 819)
expect("decode 15", model.decode_code(15), 1023)
expect("codes read back unchanged", [model.encode_state(model.decode_code(code) >> 2) for code in range(16)], list(range(16)))
expect("nearest code", [abs(17 * model.encode_state(state) - state) <= 8 for state in range(256)], [True] * 256)

# register writes
tables, registers = configuration(2, 2)
model.write_register(registers, tables, 0x16, 0x1FF)
model.write_register(registers, tables, 0x5F, 0x1234)
model.write_register(registers, tables, 0x60, 0x00)
expect("gain field width", registers["GAIN_BACK"], 0xFF)
expect("back table entry 31", tables["back"][31], 0x34)
expect("front table entry 0", tables["front"][0], 0)
try:
    model.write_register(registers, tables, 0x20, 1)
    expect("unmapped address refused", False, True)
except ValueError:
    expect("unmapped address refused", True, True)

# 3 x 3 maximum with edge replication
corner = [[(0, 0, 0)] * 8 for _ in range(3)]
corner[0][0] = (1023, 1023, 1023)
corner[2][7] = (0, 1023, 0)
expect("corner targets", model.back_targets(corner), [
    [1023, 1023, 0, 0, 0, 0, 0, 0],
    [1023, 1023, 0, 0, 0, 0, 575, 575],
    [0, 0, 0, 0, 0, 0, 575, 575],
])

# prediction rounds toward minus infinity
flat = [128] * 32
expect("predict one below", model.predict(1022, 1023, flat), 1022)
steep = [128] * 31 + [255]
expect("predict full swing", model.predict(1023, 0, steep), 1019)
expect("predict falling half", model.predict(0, 1023, flat), 511)
graded = [8 * i for i in range(32)]
expect("predict rising entry", model.predict(700, 300, graded), 562)
expect("predict falling entry", model.predict(300, 700, graded), 600)

# falling front with gain 100, one and two iterations
tables, registers = configuration(2, 2, GAIN_FRONT=100)
expect("falling front, 1 iteration", model.solve_pixel((600, 300, 300, 300), (600, 1023, 1023, 1023), tables, registers, 1),
       ([600, 164, 164, 164], [150, 148, 148, 148]))
expect("falling front", model.solve_pixel((600, 300, 300, 300), (600, 1023, 1023, 1023), tables, registers, 2),
       ([600, 90, 90, 90], [150, 139, 139, 139]))

# still grey pixel, reset tables: the back state is read back next to where it was stored
tables, registers = configuration(2, 2)
grey = (544, 544, 544, 544)
stored = [model.encode_state(state) for state in model.solve_pixel(grey, grey, tables, registers)[1]]
read_back = tuple(model.decode_code(code) for code in stored)
expect("grey back state read back", read_back[0], 546)
expect("grey back drive from the read-back state", model.solve_pixel(grey, read_back, tables, registers)[0][0], 543)

# white settled: the front error of 1 is clamped away at 1023
tables, registers = configuration(2, 2)
drives, writeback = model.solve_frame(uniform_frame(2, 2, (1023, 1023, 1023)), None, tables, registers)
expect("white drives", drives, [drive(1023, 1023, 1023, 1023)] * 16)
expect("white writeback", writeback, [0xFFFFFFFFFFFFFFFF] * 4)

# grey settled with no front gain: drives stay at the targets
tables, registers = configuration(2, 2, GAIN_FRONT=0)
drives, writeback = model.solve_frame(uniform_frame(2, 2, (512, 512, 512)), None, tables, registers)
expect("grey drives without gain", drives, [drive(512, 512, 512, 512)] * 16)
expect("grey writeback without gain", writeback, [group_word(0x8888)] * 4)

# grey settled, default gains: front rises 768, 960, then clamps at 1023
tables, registers = configuration(2, 2)
drives, writeback = model.solve_frame(uniform_frame(2, 2, (512, 512, 512)), None, tables, registers, 3)
expect("grey drives, 3 iterations", drives, [drive(512, 1023, 1023, 1023)] * 16)
expect("grey writeback, 3 iterations", writeback, [group_word(0x8BBB)] * 4)

drives, writeback = model.solve_frame(uniform_frame(2, 2, (512, 512, 512)), None, tables, registers, 2)
expect("grey drives, 2 iterations", drives, [drive(512, 960, 960, 960)] * 16)
expect("grey writeback, 2 iterations", writeback, [group_word(0x8BBB)] * 4)

# grey with front reach 900
tables, registers = configuration(2, 2, FRONT_MAX=900)
drives, writeback = model.solve_frame(uniform_frame(2, 2, (512, 512, 512)), None, tables, registers)
expect("grey drives at front reach", drives, [drive(512, 900, 900, 900)] * 16)
expect("grey writeback at front reach", writeback, [group_word(0x8AAA)] * 4)

# black with a back reach floor of 100
tables, registers = configuration(2, 2, BACK_MIN=100)
drives, writeback = model.solve_frame(uniform_frame(2, 2, (0, 0, 0)), None, tables, registers)
expect("black drives at back floor", drives, [drive(100, 0, 0, 0)] * 16)
expect("black writeback at back floor", writeback, [group_word(0x1000)] * 4)

# black from fetched states, per-pixel codes
tables, registers = configuration(2, 1, GAIN_BACK=0, GAIN_FRONT=0)
drives, writeback = model.solve_frame(uniform_frame(2, 1, (0, 0, 0)), [0x4F2999990009F420] * 2, tables, registers)
expect("black drives from fetched state", drives, [0] * 8)
expect("black writeback from fetched state", writeback, [0x2714444400047210] * 2)

# black from white state, default gains: drives held at 0 by the floor
tables, registers = configuration(2, 1)
drives, writeback = model.solve_frame(uniform_frame(2, 1, (0, 0, 0)), [0xFFFFFFFFFFFFFFFF] * 2, tables, registers)
expect("black drives from white state", drives, [0] * 8)
expect("black writeback from white state", writeback, [group_word(0x7777)] * 2)

# channel order, no gain
tables, registers = configuration(2, 1, GAIN_BACK=0, GAIN_FRONT=0)
drives, writeback = model.solve_frame(uniform_frame(2, 1, (1000, 600, 200)), None, tables, registers)
expect("color drives", drives, [drive(675, 1000, 600, 200)] * 8)
expect("color writeback", writeback, [group_word(0xAF93)] * 2)

# column order, no gain
ramp = [[(v, v, v) for v in (10, 20, 30, 40, 50, 60, 70, 80)], [(0, 0, 0)] * 7 + [(500, 500, 500)]]
tables, registers = configuration(2, 2, GAIN_BACK=0, GAIN_FRONT=0)
drives, writeback = model.solve_frame(ramp, None, tables, registers)
backs = [20, 30, 40, 50, 60, 70, 500, 500]
expect("ramp drives row 0", drives[:8], [drive(b, v, v, v) for b, v in zip(backs, (10, 20, 30, 40, 50, 60, 70, 80))])
expect("ramp drives row 1", drives[8:], [drive(b, 0, 0, 0) for b in backs[:7]] + [drive(500, 500, 500, 500)])
expect("ramp writeback row 1 group 1", writeback[3], 0x7777700010001000)

# geometry change between frames: the earlier frame's rows, its last row included, keep its own length
tables, first = configuration(2, 3, GAIN_FRONT=0)
grey = model.solve_frame(uniform_frame(2, 3, (512, 512, 512)), None, tables, first)[1]
second = dict(first)
model.write_register(second, tables, 0x11, 2)
model.write_register(second, tables, 0x10, 3)
white = model.solve_frame(uniform_frame(3, 2, (1023, 1023, 1023)), None, tables, second)[1]
rows = model.write_stream_rows([(first, grey), (second, white)])
expect("rows after a narrower geometry", [(frame, row, len(words)) for frame, row, words in rows],
       [(0, 0, 3), (0, 1, 3), (1, 0, 2), (1, 1, 2), (1, 2, 2)])
expect("words after a narrower geometry", [word for frame, row, words in rows for word in words],
       [group_word(0x8888)] * 6 + [0xFFFFFFFFFFFFFFFF] * 6)

third = dict(second)
model.write_register(third, tables, 0x11, 4)
model.write_register(third, tables, 0x10, 2)
grey = model.solve_frame(uniform_frame(2, 4, (512, 512, 512)), None, tables, third)[1]
rows = model.write_stream_rows([(second, white), (third, grey)])
expect("rows after a wider geometry", [(frame, row, len(words)) for frame, row, words in rows],
       [(0, 0, 2), (0, 1, 2), (0, 2, 2), (1, 0, 4), (1, 1, 4)])
expect("words after a wider geometry", [word for frame, row, words in rows for word in words],
       [0xFFFFFFFFFFFFFFFF] * 6 + [group_word(0x8888)] * 8)

# rclk registers of both revisions
first = model.RclkRegisters(1)
second = model.RclkRegisters(2)
expect("ID of revision 1", first.read(0x00), 0x0D51)
expect("ID of revision 2", second.read(0x00), 0x0D52)
for registers in (first, second):
    registers.cycle(write=(0x02, 0xFFFF))
expect("IRQ_ENABLE of revision 1", first.read(0x02), 0x000F)
expect("IRQ_ENABLE of revision 2", second.read(0x02), 0x003F)
for registers in (first, second):
    registers.cycle(events=(model.PCLK_RESTARTED, model.MCLK_RESTARTED))
expect("restart bits of revision 1", first.read(0x01), 0x0000)
expect("restart bits of revision 2", second.read(0x01), 0x0018)
expect("irq of revision 1", first.irq(), False)
expect("irq of revision 2", second.irq(), True)
third_layout = model.RclkRegisters(3)
expect("ID of revision 3", third_layout.read(0x00), 0x0D53)
third_layout.cycle(write=(0x02, 0xFFFF))
expect("IRQ_ENABLE of revision 3", third_layout.read(0x02), 0x003F)
fourth_layout = model.RclkRegisters(4)
expect("ID of revision 4", fourth_layout.read(0x00), 0x0D54)
fourth_layout.cycle(write=(0x02, 0xFFFF))
expect("IRQ_ENABLE of revision 4", fourth_layout.read(0x02), 0x003F)
fifth_layout = model.RclkRegisters()
expect("ID of revision 5, the default", fifth_layout.read(0x00), 0x0D55)
fifth_layout.cycle(write=(0x02, 0xFFFF))
expect("IRQ_ENABLE of revision 5", fifth_layout.read(0x02), 0x003F)

registers = model.RclkRegisters(2)
registers.cycle(write=(0x02, 0x0010))
registers.cycle(events=(model.PCLK_RESTARTED,), write=(0x01, 0x0008))
expect("restart set in the cycle of its clear", registers.read(0x01), 0x0008)
expect("irq of an enabled restart bit", registers.irq(), True)
registers.cycle(write=(0x01, 0x0008))
expect("restart bit after write 1 to clear", registers.read(0x01), 0x0000)
expect("irq after write 1 to clear", registers.irq(), False)
registers.cycle(events=(model.MCLK_RESTARTED,))
expect("MCLK_RESTARTED with only bit 4 enabled", (registers.read(0x01), registers.irq()), (0x0010, False))
registers.reset()
expect("restart bits after rclk_rst_n", registers.read(0x01), 0x0000)

# which releases set a restart bit
domain = model.RestartReport()
expect("release after power-on", domain.release(), False)
domain.loss()
domain.clock_return()
expect("release after a loss", domain.release(), True)
expect("second release with no loss between", domain.release(), False)
domain.loss()
domain.clock_return()
domain.loss()
domain.clock_return()
expect("two losses with one release", (domain.release(), domain.release()), (True, False))
domain.loss()
domain.clock_return()
domain.port_reset()
expect("port reset after the clock returned", domain.release(), False)
domain.loss()
domain.port_reset()
domain.clock_return()
expect("port reset with the clock stopped", domain.release(), True)

if failures:
    print(f"{len(failures)} of {count} checks failed")
    sys.exit(1)
print(f"{count} checks passed")

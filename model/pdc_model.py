from dataclasses import dataclass

MODE_16 = 0
MODE_32 = 1
MODE_64 = 2
MODE_RESERVED = 3

LINE_BYTES = 64
MAX_LENGTH = 15
PAGE_LINES = 64

LEGACY_PREFIXES = frozenset([0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67])


def byte_ranges(*ranges):
    values = set()
    for item in ranges:
        if isinstance(item, tuple):
            values.update(range(item[0], item[1] + 1))
        else:
            values.add(item)
    return frozenset(values)


ONE_BYTE_MODRM = byte_ranges(
    (0x00, 0x03), (0x08, 0x0B), (0x10, 0x13), (0x18, 0x1B),
    (0x20, 0x23), (0x28, 0x2B), (0x30, 0x33), (0x38, 0x3B),
    0x62, 0x63, 0x69, 0x6B, (0x80, 0x8F),
    0xC0, 0xC1, 0xC4, 0xC5, 0xC6, 0xC7, (0xD0, 0xD3), (0xD8, 0xDF),
    0xF6, 0xF7, 0xFE, 0xFF)

ONE_BYTE_IMM8 = byte_ranges(
    0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B, (0x70, 0x7F),
    0x80, 0x82, 0x83, 0xA8, (0xB0, 0xB7), 0xC0, 0xC1, 0xC6, 0xCD, 0xD4, 0xD5,
    (0xE0, 0xE7), 0xEB)

ONE_BYTE_IMMZ = byte_ranges(
    0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69, 0x81, 0xA9, 0xC7)

TWO_BYTE_NO_MODRM = byte_ranges(
    (0x05, 0x0C), 0x0E, (0x30, 0x37), 0x39, (0x3B, 0x3F), 0x77, (0x80, 0x8F),
    (0xA0, 0xA2), (0xA8, 0xAA), (0xC8, 0xCF))

TWO_BYTE_IMM8 = byte_ranges(0x0F, (0x70, 0x73), 0xA4, 0xAC, 0xBA, 0xC2, 0xC4, 0xC5, 0xC6)

VEX_0F_IMM8 = byte_ranges((0x70, 0x73), 0xC2, 0xC4, 0xC5, 0xC6)

MAP_0F = 1
MAP_0F38 = 2
MAP_0F3A = 3


def is_long_mode(mode):
    return mode in (MODE_64, MODE_RESERVED)


def operand_and_address_size(mode, operand_override, address_override, rex_w):
    if mode == MODE_16:
        operand_size = 4 if operand_override else 2
        address_size = 4 if address_override else 2
    elif mode == MODE_32:
        operand_size = 2 if operand_override else 4
        address_size = 2 if address_override else 4
    else:
        if rex_w:
            operand_size = 8
        else:
            operand_size = 2 if operand_override else 4
        address_size = 4 if address_override else 8
    return operand_size, address_size


def modrm_length(code, position, address_size):
    modrm = code[position]
    mod = modrm >> 6
    rm = modrm & 7
    if mod == 3:
        return 1

    if address_size == 2:
        if mod == 0:
            return 3 if rm == 6 else 1
        return 2 if mod == 1 else 3

    length = 1
    if rm == 4:
        length += 1
        base = code[position + 1] & 7
        if mod == 0 and base == 5:
            length += 4
    elif mod == 0 and rm == 5:
        length += 4
    if mod == 1:
        length += 1
    elif mod == 2:
        length += 4
    return length


def vex_length(code, position, address_size):
    if code[position] == 0xC5:
        opcode_map = MAP_0F
        position += 2
    else:
        opcode_map = code[position + 1] & 0x1F
        if opcode_map not in (MAP_0F, MAP_0F38, MAP_0F3A):
            opcode_map = MAP_0F
        position += 3

    opcode = code[position]
    position += 1
    if not (opcode_map == MAP_0F and opcode == 0x77):
        position += modrm_length(code, position, address_size)
    if opcode_map == MAP_0F3A or (opcode_map == MAP_0F and opcode in VEX_0F_IMM8):
        position += 1
    return position


def relative_size(mode, operand_size):
    if is_long_mode(mode) or operand_size != 2:
        return 4
    return 2


def immz_size(operand_size):
    return 2 if operand_size == 2 else 4


def two_byte_length(code, position, mode, operand_size, address_size):
    escape = code[position + 1]
    if escape == 0x38:
        position += 3
        return position + modrm_length(code, position, address_size)
    if escape == 0x3A:
        position += 3
        return position + modrm_length(code, position, address_size) + 1

    position += 2
    if escape not in TWO_BYTE_NO_MODRM:
        position += modrm_length(code, position, address_size)
    if escape in TWO_BYTE_IMM8:
        position += 1
    if 0x80 <= escape <= 0x8F:
        position += relative_size(mode, operand_size)
    return position


def one_byte_length(code, position, mode, operand_size, address_size):
    opcode = code[position]
    position += 1

    if opcode in ONE_BYTE_MODRM:
        reg = (code[position] >> 3) & 7
        position += modrm_length(code, position, address_size)
        if opcode == 0xF6 and reg < 2:
            position += 1
        if opcode == 0xF7 and reg < 2:
            position += immz_size(operand_size)

    if opcode in ONE_BYTE_IMM8:
        position += 1
    elif opcode in ONE_BYTE_IMMZ:
        position += immz_size(operand_size)
    elif opcode in (0xE8, 0xE9):
        position += relative_size(mode, operand_size)
    elif 0xB8 <= opcode <= 0xBF:
        position += operand_size
    elif opcode in (0xC2, 0xCA):
        position += 2
    elif opcode == 0xC8:
        position += 3
    elif opcode in (0x9A, 0xEA):
        if not is_long_mode(mode):
            position += 2 + immz_size(operand_size)
    elif 0xA0 <= opcode <= 0xA3:
        position += address_size
    return position


def instruction_length(code, mode):
    if len(code) < MAX_LENGTH:
        raise ValueError("instruction_length needs %d bytes, got %d" % (MAX_LENGTH, len(code)))

    # A byte past the fifteenth is only read by an instruction that is already
    # longer than 15 bytes, so zero padding cannot change a result below 15.
    code = bytes(code[:MAX_LENGTH]) + bytes(2 * MAX_LENGTH)

    long_mode = is_long_mode(mode)
    operand_override = False
    address_override = False
    rex_w = False
    position = 0
    while True:
        byte = code[position]
        if byte in LEGACY_PREFIXES:
            operand_override = operand_override or byte == 0x66
            address_override = address_override or byte == 0x67
            rex_w = False
        elif long_mode and 0x40 <= byte <= 0x4F:
            rex_w = bool(byte & 0x08)
        else:
            break
        position += 1

    operand_size, address_size = operand_and_address_size(mode, operand_override, address_override, rex_w)

    opcode = code[position]
    if opcode in (0xC4, 0xC5) and (long_mode or code[position + 1] >> 6 == 3):
        end = vex_length(code, position, address_size)
    elif opcode == 0x0F:
        end = two_byte_length(code, position, mode, operand_size, address_size)
    else:
        end = one_byte_length(code, position, mode, operand_size, address_size)
    return min(end, MAX_LENGTH)


def chain_instructions(code, mode, entry):
    instructions = []
    position = entry
    while position < LINE_BYTES:
        length = instruction_length(code[position:position + MAX_LENGTH], mode)
        instructions.append((position, length))
        position += length
    return instructions


def block_marks(data, following, mode, entry, carry_in):
    # Without a successor the padding only completes the crossing instruction,
    # whose start is then dropped; whether it crosses depends on this line alone.
    if following is None:
        code = bytes(data) + bytes(MAX_LENGTH - 1)
    else:
        code = bytes(data) + bytes(following[:MAX_LENGTH - 1])

    starts = 0
    ends = 0
    carry_out = 0
    if carry_in > 0:
        ends |= 1 << (carry_in - 1)

    for start, length in chain_instructions(code, mode, entry):
        last = start + length - 1
        if last < LINE_BYTES:
            starts |= 1 << start
            ends |= 1 << last
        elif following is not None:
            starts |= 1 << start
            carry_out = last + 1 - LINE_BYTES
    return starts, ends, carry_out


@dataclass
class Block:
    line: int
    offset: int
    mode: int
    sequential: bool
    page_cross: bool
    data: bytes
    lk_end: bool = False
    core_reset: bool = False


@dataclass
class BlockMarks:
    starts: int
    ends: int
    entry: int
    carry_in: int
    carry_out: int
    page_stitched: bool


def first_line_of_page(line):
    return line % PAGE_LINES == 0


def starts_stream(blocks, index):
    block = blocks[index]
    return index == 0 or block.core_reset or not block.sequential


def continues_into(blocks, index):
    if index + 1 >= len(blocks) or blocks[index].lk_end:
        return False
    return not starts_stream(blocks, index + 1)


def check_blocks(blocks):
    for index, block in enumerate(blocks):
        if len(block.data) != LINE_BYTES:
            raise ValueError("block %d: %d data bytes" % (index, len(block.data)))
        if not 0 <= block.mode <= 3:
            raise ValueError("block %d: mode %d" % (index, block.mode))
        if starts_stream(blocks, index):
            if block.sequential:
                continue
            if block.page_cross:
                raise ValueError("block %d: redirect with page_cross" % index)
            continue

        previous = blocks[index - 1]
        if previous.lk_end:
            raise ValueError("block %d: sequential block after lk_end" % index)
        if block.line != previous.line + 1:
            raise ValueError("block %d: sequential line %#x after %#x" % (index, block.line, previous.line))
        if block.mode != previous.mode:
            raise ValueError("block %d: sequential block changes mode" % index)
        if block.page_cross != first_line_of_page(block.line):
            raise ValueError("block %d: page_cross %d on line %#x" % (index, block.page_cross, block.line))


def resolve_marks(blocks):
    check_blocks(blocks)
    results = []
    carry = 0
    for index, block in enumerate(blocks):
        if starts_stream(blocks, index):
            carry_in = 0
            entry = block.offset % LINE_BYTES
        else:
            carry_in = carry
            entry = carry

        following = None
        if continues_into(blocks, index):
            following = blocks[index + 1].data

        starts, ends, carry = block_marks(block.data, following, block.mode, entry, carry_in)

        page_stitched = carry_in > 0 and block.page_cross
        if carry > 0 and blocks[index + 1].page_cross:
            page_stitched = True
        results.append(BlockMarks(starts, ends, entry, carry_in, carry, page_stitched))
    return results

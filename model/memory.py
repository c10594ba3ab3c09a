# ====================================================================
# memory.py
# Brick, bank, word, fill and packet mapping
# ====================================================================

BRICK = 8
SLOTS = 16
WORDS_PER_BRICK = 16
BANKS = 8
BEATS = 32
BRICK_BYTES = 1024
ADDRESS_MASK = 0xFFFFFFFF


# --------------------------------------------------------------------
# Voxel placement
# --------------------------------------------------------------------

def brick_of(x, y, z):
    return x >> 3, y >> 3, z >> 3


def bank_of(x, y, z):
    return (z & 1) * 4 + (y & 1) * 2 + (x & 1)


def local_word(x, y, z):
    """Word offset of the voxel inside its brick's 16 words."""
    return ((z & 7) >> 1) * 4 + ((y & 7) >> 2) * 2 + ((x & 7) >> 2)


def word_address(slot, x, y, z):
    return slot * WORDS_PER_BRICK + local_word(x, y, z)


def lane_of(x, y, z):
    return ((y >> 1) & 1) * 2 + ((x >> 1) & 1)


def voxel_location(slot, x, y, z):
    """(bank, word address, lane) of a voxel whose brick sits in slot."""
    return bank_of(x, y, z), word_address(slot, x, y, z), lane_of(x, y, z)


def lane_value(word, lane):
    return (word >> (16 * lane)) & 0xFFFF


# --------------------------------------------------------------------
# Volume geometry and miss address
# --------------------------------------------------------------------

def brick_counts(dims):
    return tuple((dim - 1) // BRICK + 1 for dim in dims)


def miss_address(base, dims, brick):
    bx, by, bz = brick
    count_x, count_y, _ = brick_counts(dims)
    return (base + ((bz * count_y + by) * count_x + bx) * BRICK_BYTES) & ADDRESS_MASK


def brick_at(base, dims, address):
    """Inverse of miss_address for a brick inside the volume, or None."""
    count_x, count_y, count_z = brick_counts(dims)
    offset = (address - base) & ADDRESS_MASK
    if offset % BRICK_BYTES:
        return None
    index = offset // BRICK_BYTES
    if index >= count_x * count_y * count_z:
        return None
    return index % count_x, (index // count_x) % count_y, index // (count_x * count_y)


# --------------------------------------------------------------------
# Configuration packet
# --------------------------------------------------------------------

def pack_config(base, dims):
    """Coordinate fields (req_x, req_y, req_z) of a configuration packet."""
    if base & 0x3FF:
        raise ValueError("base must be 1 KiB aligned")
    for dim in dims:
        if not 1 <= dim <= 4096:
            raise ValueError("dimension out of range")
    dim_x, dim_y, dim_z = (dim - 1 for dim in dims)
    req_x = ((base >> 10) & 0xFF) << 12 | dim_x
    req_y = ((base >> 18) & 0xFF) << 12 | dim_y
    req_z = ((base >> 26) & 0x3F) << 12 | dim_z
    return req_x, req_y, req_z


def unpack_config(req_x, req_y, req_z):
    """(base, dims) of a configuration packet."""
    base = ((req_x >> 12) & 0xFF) << 10 | ((req_y >> 12) & 0xFF) << 18 | ((req_z >> 12) & 0x3F) << 26
    dims = ((req_x & 0xFFF) + 1, (req_y & 0xFFF) + 1, (req_z & 0xFFF) + 1)
    return base, dims


# --------------------------------------------------------------------
# Fill beats
# --------------------------------------------------------------------

def beat_origin(beat):
    """Local (x, y, z) of the first voxel of a beat's 4x4 tile."""
    return 4 * (beat % 2), 4 * ((beat // 2) % 2), beat // 4


def fill_beats(volume, brick):
    """The 32 beats of 256 bits that carry one brick."""
    bx, by, bz = brick
    beats = []
    for beat in range(BEATS):
        x0, y0, lz = beat_origin(beat)
        data = 0
        for dy in range(4):
            for dx in range(4):
                value = volume(bx * BRICK + x0 + dx, by * BRICK + y0 + dy, bz * BRICK + lz)
                data |= (value & 0xFFFF) << (16 * (4 * dy + dx))
        beats.append(data)
    return beats


def beat_words(beat, data, slot):
    """The four (bank, word address, word) writes of one fill beat."""
    x0, y0, lz = beat_origin(beat)
    address = slot * WORDS_PER_BRICK + (lz >> 1) * 4 + (y0 >> 2) * 2 + (x0 >> 2)
    writes = []
    for py in (0, 1):
        for px in (0, 1):
            word = 0
            for lane_y in (0, 1):
                for lane_x in (0, 1):
                    dx = 2 * lane_x + px
                    dy = 2 * lane_y + py
                    value = (data >> (16 * (4 * dy + dx))) & 0xFFFF
                    word |= value << (16 * (lane_y * 2 + lane_x))
            writes.append(((lz & 1) * 4 + py * 2 + px, address, word))
    return writes


def brick_image(volume, brick, slot):
    """Every (bank, word address, word) that a resident brick occupies."""
    writes = []
    for beat, data in enumerate(fill_beats(volume, brick)):
        writes.extend(beat_words(beat, data, slot))
    return writes

import struct

POLY = 0x8BB7
SECTOR_BYTES = 512
TUPLE_BYTES = 8
SECTORS = 4
STRIP_BYTES = SECTORS * (SECTOR_BYTES + TUPLE_BYTES)


def _table_entry(byte):
    crc = byte << 8
    for _ in range(8):
        crc = ((crc << 1) ^ POLY if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


TABLE = [_table_entry(byte) for byte in range(256)]


def crc16(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ TABLE[(crc >> 8) ^ byte]
    return crc


def pack_tuple(guard, app_tag, ref_tag):
    return struct.pack(">HHI", guard, app_tag, ref_tag)


def insert_tuples(data, app_tag, ref_tag, poison=False):
    strip = bytearray()
    for sector in range(SECTORS):
        payload = data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES]
        guard = crc16(payload)
        if poison:
            guard ^= 0xFFFF
        strip += payload
        strip += pack_tuple(guard, app_tag, (ref_tag + sector) & 0xFFFFFFFF)
    return bytes(strip)


def remove_tuples(strip):
    data = bytearray()
    tuples = []
    step = SECTOR_BYTES + TUPLE_BYTES
    for sector in range(SECTORS):
        start = sector * step
        data += strip[start:start + SECTOR_BYTES]
        tuples.append(struct.unpack(">HHI", strip[start + SECTOR_BYTES:start + step]))
    return bytes(data), tuples

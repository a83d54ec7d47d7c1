"""Reference link words

Builders for the words of the reference link: samples, the packet marker,
block headers and register writes, with the CRC-16/CCITT-FALSE of the
Gokyo-CLIC interface description (Packets).

    from model.packets import block_header, register_write, sample_word
    words = block_header(m0=0, count=256) + [sample_word(i, q) for i, q in samples]

Every builder takes keyword overrides (``crc``, ``length``, ``reserved``,
``packet_type``) so that a test can build a bad packet on purpose.
"""

MARKER = 0x8000_8000

TYPE_BLOCK_HEADER = 0x01
TYPE_REGISTER_WRITE = 0x02

REGISTERS = {
    "CTRL": 0x00,
    "LEAD": 0x01,
    "D_NOM": 0x02,
    "MU_SHIFT": 0x03,
    "TRK_SHIFT": 0x04,
    "MU_INIT": 0x05,
    "COUNT_SEL": 0x06,
    "CLEAR": 0x07,
}

CRC_CHECK_STRING = b"123456789"
CRC_CHECK_VALUE = 0x29B1


def crc16(data, crc=0xFFFF):
    # CRC-16/CCITT-FALSE, most significant bit first
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def crc_of_words(words):
    data = b"".join((word & 0xFFFF_FFFF).to_bytes(4, "big") for word in words)
    return crc16(data)


def sample_word(i, q):
    word = (i & 0xFFFF) | ((q & 0xFFFF) << 16)
    if word == MARKER:
        raise ValueError("the sample -32768 - 32768j is the packet marker")
    return word


def packet(packet_type, payload, length=None, reserved=0, crc=None):
    if length is None:
        length = len(payload)
    header = ((packet_type & 0xFF) << 24) | ((reserved & 0xFF) << 16) | (length & 0xFFFF)
    if crc is None:
        crc = crc_of_words([header] + list(payload))
    return [MARKER, header] + [word & 0xFFFF_FFFF for word in payload] + [crc & 0xFFFF_FFFF]


def block_header(m0, count, count_reserved=0, packet_type=TYPE_BLOCK_HEADER, **overrides):
    payload = [m0 & 0xFFFF_FFFF, (count & 0xFFFF) | ((count_reserved & 0xFFFF) << 16)]
    return packet(packet_type, payload, **overrides)


def register_write(address, data, address_reserved=0, packet_type=TYPE_REGISTER_WRITE, **overrides):
    if isinstance(address, str):
        address = REGISTERS[address]
    payload = [(address & 0xFF) | ((address_reserved & 0xFF_FFFF) << 8), data & 0xFFFF_FFFF]
    return packet(packet_type, payload, **overrides)


def block_words(m0, samples):
    # header and the samples of one block, samples as (i, q) pairs
    return block_header(m0, len(samples)) + [sample_word(i, q) for i, q in samples]


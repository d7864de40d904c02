# Clearwater-TMU reference model

from dataclasses import dataclass

ENGINES = 4
ENTRIES = 1024
BINS = 2048
CONTEXTS = 1 << 16

STATUS_HIT = 0
STATUS_STORED = 1
STATUS_OVERFLOW = 2
STATUS_ERROR = 3

KIND_HEADER = 0
KIND_POST = 1

POSTED_LIST = 0
UNEXPECTED_LIST = 1

MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


# Bin hash

def bin_hash(context):
    result = 0
    for i in range(11):
        bit = 0
        for position in (i, (i + 5) % 16, (i + 11) % 16, (i + 13) % 16):
            bit ^= (context >> position) & 1
        result |= bit << i
    return result


def engine_of(bin_index):
    return bin_index & 3


def sram_of(bin_index, list_index):
    # The posted list sits in the SRAM named by bin[0], the unexpected list in the other.
    return (bin_index & 1) ^ list_index


# Head-table ECC

ECC_COLUMNS = [value for value in range(3, 64) if value & (value - 1)][:32]


def ecc_encode(data):
    check = 0
    for j in range(6):
        bit = 0
        for d in range(32):
            if (ECC_COLUMNS[d] >> j) & 1:
                bit ^= (data >> d) & 1
        check |= bit << j
    parity = bin(data & MASK32).count("1") + bin(check).count("1")
    check |= (parity & 1) << 6
    return check


def ecc_word(data):
    return (ecc_encode(data) << 32) | (data & MASK32)


def ecc_decode(word):
    """Return (corrected word, corrected flag, uncorrectable flag) of a 39-bit word."""
    data = word & MASK32
    stored = (word >> 32) & 0x7F
    syndrome = (ecc_encode(data) ^ stored) & 0x3F
    parity = bin(word & ((1 << 39) - 1)).count("1") & 1
    if parity == 0:
        if syndrome == 0:
            return word, False, False
        return word, False, True
    if syndrome == 0:
        return word ^ (1 << 38), True, False
    if syndrome & (syndrome - 1) == 0:
        return word ^ (1 << (32 + syndrome.bit_length() - 1)), True, False
    if syndrome in ECC_COLUMNS:
        return word ^ (1 << ECC_COLUMNS.index(syndrome)), True, False
    return word, False, True


def inject_outcome(mask):
    """Outcome of a word whose check bits were inverted by mask: 0 clean, 1 corrected, 2 uncorrectable."""
    _, corrected, uncorrectable = ecc_decode(ecc_word(0) ^ ((mask & 0x7F) << 32))
    if uncorrectable:
        return 2
    return 1 if corrected else 0


# Port formats

@dataclass
class Request:
    kind: int
    context: int
    source: int
    tag: int
    payload: int
    any_source: int = 0
    any_tag: int = 0


def pack_request(request, reserved=0):
    data = request.context & MASK16
    data |= (request.source & MASK20) << 16
    data |= (request.tag & MASK32) << 36
    data |= (request.payload & MASK48) << 68
    if request.kind == KIND_POST:
        data |= (request.any_source & 1) << 116
        data |= (request.any_tag & 1) << 117
        data |= (reserved & 0x3FF) << 118
    else:
        data |= (reserved & 0xFFF) << 116
    return data


def unpack_request(kind, data):
    request = Request(
        kind=kind,
        context=data & MASK16,
        source=(data >> 16) & MASK20,
        tag=(data >> 36) & MASK32,
        payload=(data >> 68) & MASK48,
    )
    if kind == KIND_POST:
        request.any_source = (data >> 116) & 1
        request.any_tag = (data >> 117) & 1
    return request


def pack_result(status, kind, bin_index, context, handle, descriptor):
    data = status & 3
    data |= (kind & 1) << 2
    data |= (bin_index & 0x7FF) << 3
    data |= (context & MASK16) << 16
    data |= (handle & MASK48) << 32
    data |= (descriptor & MASK48) << 80
    return data


def unpack_result(data):
    return {
        "status": data & 3,
        "kind": (data >> 2) & 1,
        "bin": (data >> 3) & 0x7FF,
        "zero": (data >> 14) & 3,
        "context": (data >> 16) & MASK16,
        "handle": (data >> 32) & MASK48,
        "descriptor": (data >> 80) & MASK48,
    }


def keys_match(header, post):
    if header.context != post.context:
        return False
    if not post.any_source and header.source != post.source:
        return False
    if not post.any_tag and header.tag != post.tag:
        return False
    return True


class AmbiguousInjection(Exception):
    pass


# Unit model

class TmuModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.posted = [[] for _ in range(BINS)]
        self.unexpected = [[] for _ in range(BINS)]
        self.used = [0] * ENGINES
        self.word_mask = {}
        self.inject_mask = 0
        self.overflows = 0
        self.corrected = 0
        self.ecc_error = False

    def inject(self, mask):
        self.inject_mask = mask & 0x7F

    def entries(self, bin_index, list_index):
        return self.posted[bin_index] if list_index == POSTED_LIST else self.unexpected[bin_index]

    def request(self, kind, data):
        """Resolve one request in arrival order and return its 128-bit result."""
        request = unpack_request(kind, data)
        bin_index = bin_hash(request.context)
        engine = engine_of(bin_index)
        searched = POSTED_LIST if kind == KIND_HEADER else UNEXPECTED_LIST
        other = 1 - searched
        header_handle = request.payload if kind == KIND_HEADER else 0
        post_descriptor = request.payload if kind == KIND_POST else 0

        # read both words of the bin
        outcomes = {}
        for list_index in (POSTED_LIST, UNEXPECTED_LIST):
            outcomes[list_index] = inject_outcome(self.word_mask.get((bin_index, list_index), 0))
        if 2 in outcomes.values():
            self.ecc_error = True
            return pack_result(STATUS_ERROR, kind, bin_index, request.context, header_handle, post_descriptor)
        writes = set()
        for list_index, outcome in outcomes.items():
            if outcome == 1:
                self.corrected += 1
                writes.add(list_index)

        # search in posting order
        candidates = self.entries(bin_index, searched)
        found = None
        for position, entry in enumerate(candidates):
            header, post = (request, entry) if kind == KIND_HEADER else (entry, request)
            if keys_match(header, post):
                found = position
                break

        if found is not None:
            entry = candidates.pop(found)
            self.used[engine] -= 1
            writes.add(searched)
            status = STATUS_HIT
            handle = request.payload if kind == KIND_HEADER else entry.payload
            descriptor = entry.payload if kind == KIND_HEADER else request.payload
        elif self.used[engine] >= ENTRIES:
            self.overflows = (self.overflows + 1) & MASK32
            status = STATUS_OVERFLOW
            handle = header_handle
            descriptor = post_descriptor
        else:
            self.entries(bin_index, other).append(request)
            self.used[engine] += 1
            writes.add(other)
            status = STATUS_STORED
            handle = header_handle
            descriptor = post_descriptor

        # write back, the armed mask going to the first word written
        for list_index in writes:
            self.word_mask.pop((bin_index, list_index), None)
        if self.inject_mask and writes:
            if len(writes) > 1:
                raise AmbiguousInjection("two head-table words written by one request")
            self.word_mask[(bin_index, writes.pop())] = self.inject_mask
            self.inject_mask = 0

        return pack_result(status, kind, bin_index, request.context, handle, descriptor)

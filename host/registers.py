# ============================================================================
# registers.py : register addresses, keys and field decoders
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
REGISTER_PORT = 0x5352
STREAM_PORT   = 0x5353

DEFAULT_DEVICE_IP  = "192.168.1.10"
DEFAULT_DEVICE_MAC = "02:53:53:42:00:01"

# ----------------------------------------------------------------------------
# System block
# ----------------------------------------------------------------------------
DEVICE_ID  = 0x0000
VERSION    = 0x0004
IMAGE      = 0x0008
STATUS     = 0x000C
SCRATCH    = 0x0010
RESETS     = 0x0014
REBOOT     = 0x0018
WATCHDOG   = 0x001C
KEEPALIVE  = 0x0020
ALIVE_LEFT = 0x0024

DEVICE_ID_VALUE = 0x53534231
REBOOT_KEY      = 0x5245424F
CONFIRM_KEY     = 0x434F4E46
CTRL_CLOCK_HZ   = 50_000_000

IMAGE_GOLDEN    = 1 << 0
IMAGE_CONFIRMED = 1 << 1
IMAGE_WATCHDOG  = 1 << 2
IMAGE_KEEPALIVE = 1 << 3

# ----------------------------------------------------------------------------
# Network block
# ----------------------------------------------------------------------------
DEVICE_MAC_HIGH  = 0x0100
DEVICE_MAC_LOW   = 0x0104
DEVICE_IP        = 0x0108
STREAM_MAC_HIGH  = 0x010C
STREAM_MAC_LOW   = 0x0110
STREAM_IP        = 0x0114
STREAM_PORT_REG  = 0x0118
STREAM_ENABLE    = 0x011C

NETWORK_COUNTERS = (
    ("RX_FRAMES",        0x0120),
    ("RX_CRC_ERRORS",    0x0124),
    ("RX_DROPPED",       0x0128),
    ("ARP_REPLIES",      0x012C),
    ("REQUESTS",         0x0130),
    ("REPLAYS",          0x0134),
    ("BUSY",             0x0138),
    ("MALFORMED",        0x013C),
    ("BUS_ERRORS",       0x0140),
    ("TX_FRAMES",        0x0144),
    ("STREAM_PACKETS",   0x0148),
    ("STREAM_UNDERRUNS", 0x014C),
    ("TX_DROPPED",       0x0150),
    ("READOUT_PACKETS",  0x0154),
    ("READOUT_OVERRUNS", 0x0158),
    ("READOUT_ABORTED",  0x015C),
    ("READOUT_DROPPED",  0x0160),
    ("STALE_REQUESTS",   0x0164),
)

# ----------------------------------------------------------------------------
# Timing block
# ----------------------------------------------------------------------------
INTEGRATION_FRAMES = 0x0200
SECONDS            = 0x0204
TICKS              = 0x0208
TIMING_STATUS      = 0x020C
STICKY_FLAGS       = 0x0210
PPS_COUNTS         = 0x0214
PPS_OFFSET         = 0x0218
SEQUENCE           = 0x021C

TIME_UNVERIFIED    = 1 << 0
TICK_PHASE_SET     = 1 << 1
SECONDS_WAITING    = 1 << 2
INTEGRATION_ACTIVE = 1 << 3

# ----------------------------------------------------------------------------
# ADC block
# ----------------------------------------------------------------------------
INPUTS = 4


def adc_register(channel, offset):
    return 0x0300 + 0x40 * channel + offset


ADC_STATUS        = 0x00
PLACEMENT_SETTING = 0x0330
PLACEMENT_STATUS  = 0x0334

# ----------------------------------------------------------------------------
# Coefficient block
# ----------------------------------------------------------------------------
BANK_STATE    = 0x0400
SET_IDS       = 0x0404
COEF_CONTROL  = 0x0408
LOAD_SET_ID   = 0x040C
POINTER       = 0x0410
MIN_POWER     = 0x0414
SOLVER_STATUS = 0x0418

# ----------------------------------------------------------------------------
# Calibration block
# ----------------------------------------------------------------------------
SWEEP_CONTROL     = 0x0500
POINTS            = 0x0504
ACCUMULATE_FRAMES = 0x0508
SETTLE_FRAMES     = 0x050C
TABLE_ADDRESS     = 0x0510
TABLE_DATA        = 0x0514
TONE_OFF_WORD     = 0x0518
POINT_PREFIX      = 0x051C
SPI_HALF_PERIOD   = 0x0520
SPI_WORD          = 0x0524
SWEEP_COUNTS      = 0x0528

SWEEP_START = 1
SWEEP_ABORT = 2

SWEEP_STATES = ("recover", "idle", "raw word", "point word", "settle", "accumulate", "tone-off word",
                "settle after tone-off")

# ----------------------------------------------------------------------------
# Flash block
# ----------------------------------------------------------------------------
FLASH_ADDRESS = 0x0600
FLASH_COMMAND = 0x0604
FLASH_STATUS  = 0x0608
FLASH_ID      = 0x060C
FLASH_CHECK   = 0x0610
FLASH_CRC     = 0x0614
FLASH_BUFFER  = 0x0680

FLASH_READ    = 1
FLASH_PROGRAM = 2
FLASH_ERASE   = 3
FLASH_JEDEC   = 4
FLASH_VERIFY  = 5

FLASH_BUSY  = 1 << 0
FLASH_ERROR = 1 << 1

CHECK_RESULTS = ("none", "valid", "no record", "length out of range", "CRC mismatch", "flash not supported")
CHECK_VALID   = 1

# ----------------------------------------------------------------------------
# PHY management block
# ----------------------------------------------------------------------------
PHY_STATUS   = 0x0700
PHY_ADDRESS  = 0x0704
MDIO_COMMAND = 0x0708
MDIO_RESULT  = 0x070C
PHY_RESET    = 0x0710
PHY_COUNTS   = 0x0714

PHY_RESET_KEY = 0x50485952

# ----------------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------------
FLAG_NAMES = (
    "input 0 not valid", "input 1 not valid", "input 2 not valid", "input 3 not valid",
    "reference unlocked", "PPS missing", "PPS early or late", "tone", "relock outside",
    "time unverified", "alignment lost", "aborted", "overrun",
)
COUNTED_FLAGS = 11


def flag_names(flags):
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


def bits(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


def mac_words(mac):
    """DEVICE_MAC_HIGH/LOW style pair from "aa:bb:cc:dd:ee:ff"."""
    value = int(mac.replace(":", "").replace("-", ""), 16)
    if value >> 48:
        raise ValueError(f"not a MAC address: {mac}")
    return value >> 32, value & 0xFFFFFFFF


def mac_text(high, low):
    value = (high & 0xFFFF) << 32 | low
    return ":".join(f"{value >> shift & 0xFF:02x}" for shift in range(40, -8, -8))


def ip_word(address):
    parts = [int(part) for part in address.split(".")]
    if len(parts) != 4 or any(not 0 <= part <= 255 for part in parts):
        raise ValueError(f"not an IPv4 address: {address}")
    return parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]


def ip_text(word):
    return ".".join(str(word >> shift & 0xFF) for shift in (24, 16, 8, 0))

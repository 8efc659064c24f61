// ============================================================================
// udp_bridge.c : local UDP sockets bridged to the device's link
// ============================================================================

#include <arpa/inet.h>
#include <errno.h>
#include <fcntl.h>
#include <netinet/in.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

// Verilator compiles this file as C++, and the testbench imports C names
#ifdef __cplusplus
extern "C" {
#endif

// ----------------------------------------------------------------------------
// Addresses
// ----------------------------------------------------------------------------
// The host side is the loopback address. The device keeps its power-up
// addresses unless the host changes them, and the bridge learns its MAC
// address by ARP.
#define LOOPBACK       0x7F000001u
#define DEVICE_IP      0xC0A8010Au
#define REGISTER_PORT  0x5352
#define STREAM_PORT    0x5353

static const uint8_t host_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
static const uint8_t broadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

static uint8_t device_mac[6];
static int     device_mac_known = 0;

// ----------------------------------------------------------------------------
// State
// ----------------------------------------------------------------------------
#define FRAME_LIMIT    1600
#define QUEUE_LIMIT    64
#define GAP_BYTES      12
#define POLL_INTERVAL  128

struct line_frame {
  int     length;
  uint8_t bytes[FRAME_LIMIT];
};

static int data_socket    = -1;
static int control_socket = -1;
static int data_port      = 0;
static FILE *log_file     = NULL;

// frames to the device, preamble to FCS
static struct line_frame queue[QUEUE_LIMIT];
static int queue_head  = 0;
static int queue_count = 0;

// datagram held until the device's MAC address is known
static struct line_frame held;
static uint16_t held_port;
static int held_waiting = 0;

static int line_position = 0;
static int gap_left      = 0;
static int poll_countdown = 0;
static int quit_requested = 0;
static double now_ns = 0.0;

// a register request forwarded and no register response seen since
static int request_unanswered = 0;

// frame from the device
static uint8_t rx_bytes[FRAME_LIMIT];
static int     rx_length = 0;
static int     rx_overflow = 0;

static uint16_t ip_identification = 0;

// responses to drop, and for which seq (-1 any)
static int drop_left = 0;
static int drop_seq  = -1;
static int drop_op   = -1;

static struct {
  long datagrams;
  long frames_sent;
  long arp_requests;
  long arp_replies;
  long device_frames;
  long bad_frames;
  long misaddressed;
  long responses;
  long responses_dropped;
  long stream_packets;
  long other_frames;
  long oversize;
  long held_dropped;
  long send_errors;
  long restarts;
} stats;

static void note(const char *format, ...) {
  va_list arguments;
  if (!log_file) return;
  fprintf(log_file, "%.3f ", now_ns);
  va_start(arguments, format);
  vfprintf(log_file, format, arguments);
  va_end(arguments);
  fputc('\n', log_file);
  fflush(log_file);
}

// ----------------------------------------------------------------------------
// Checksums
// ----------------------------------------------------------------------------
static uint32_t crc32_update(uint32_t crc, const uint8_t *data, int length) {
  for (int index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return crc;
}

static uint16_t ip_checksum(const uint8_t *header) {
  uint32_t sum = 0;
  for (int index = 0; index < 20; index += 2) sum += (uint32_t)(header[index] << 8 | header[index + 1]);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return (uint16_t)~sum;
}

static void put16(uint8_t *at, unsigned value) {
  at[0] = (uint8_t)(value >> 8);
  at[1] = (uint8_t)value;
}

static void put32(uint8_t *at, uint32_t value) {
  put16(at, value >> 16);
  put16(at + 2, value & 0xFFFF);
}

static unsigned get16(const uint8_t *at) { return (unsigned)at[0] << 8 | at[1]; }
static uint32_t get32(const uint8_t *at) { return (uint32_t)get16(at) << 16 | get16(at + 2); }

// ----------------------------------------------------------------------------
// Frames to the device
// ----------------------------------------------------------------------------
// Preamble, start delimiter and FCS around a frame, padded to 60 bytes
static void enqueue(const uint8_t *frame, int length) {
  struct line_frame *slot;
  uint32_t crc;
  if (queue_count == QUEUE_LIMIT) {
    stats.held_dropped++;
    note("queue full, frame dropped");
    return;
  }
  slot = &queue[(queue_head + queue_count) % QUEUE_LIMIT];
  memset(slot->bytes, 0x55, 7);
  slot->bytes[7] = 0xD5;
  memcpy(slot->bytes + 8, frame, length);
  while (length < 60) slot->bytes[8 + length++] = 0;
  crc = ~crc32_update(0xFFFFFFFFu, slot->bytes + 8, length);
  for (int index = 0; index < 4; index++) slot->bytes[8 + length + index] = (uint8_t)(crc >> (8 * index));
  slot->length = 8 + length + 4;
  queue_count++;
  stats.frames_sent++;
}

static void send_arp_request(void) {
  uint8_t frame[42];
  memcpy(frame, broadcast, 6);
  memcpy(frame + 6, host_mac, 6);
  put16(frame + 12, 0x0806);
  put16(frame + 14, 1);
  put16(frame + 16, 0x0800);
  frame[18] = 6;
  frame[19] = 4;
  put16(frame + 20, 1);
  memcpy(frame + 22, host_mac, 6);
  put32(frame + 28, LOOPBACK);
  memset(frame + 32, 0, 6);
  put32(frame + 38, DEVICE_IP);
  enqueue(frame, sizeof frame);
  stats.arp_requests++;
  note("arp request");
}

static void send_request(const uint8_t *payload, int length, uint16_t source_port) {
  uint8_t frame[FRAME_LIMIT];
  uint8_t *ip = frame + 14;
  uint8_t *udp = ip + 20;
  memcpy(frame, device_mac, 6);
  memcpy(frame + 6, host_mac, 6);
  put16(frame + 12, 0x0800);
  ip[0] = 0x45;
  ip[1] = 0;
  put16(ip + 2, 28 + length);
  put16(ip + 4, ip_identification++);
  put16(ip + 6, 0x4000);
  ip[8] = 64;
  ip[9] = 17;
  put16(ip + 10, 0);
  put32(ip + 12, LOOPBACK);
  put32(ip + 16, DEVICE_IP);
  put16(ip + 10, ip_checksum(ip));
  put16(udp, source_port);
  put16(udp + 2, REGISTER_PORT);
  put16(udp + 4, 8 + length);
  put16(udp + 6, 0);
  memcpy(udp + 8, payload, length);
  enqueue(frame, 42 + length);
  if (length >= 6 && get16(payload) == REGISTER_PORT)
    note("request port %u seq %u op %u count %u%s", source_port, get16(payload + 2), payload[4], payload[5],
         length >= 12 ? "" : " (short)");
  else
    note("request port %u, %d bytes", source_port, length);
  request_unanswered = 1;
}

static void release_held(void) {
  if (held_waiting) send_request(held.bytes, held.length, held_port);
  held_waiting = 0;
}

// ----------------------------------------------------------------------------
// Frames from the device
// ----------------------------------------------------------------------------
static void forward(const uint8_t *payload, int length, unsigned port) {
  struct sockaddr_in to;
  memset(&to, 0, sizeof to);
  to.sin_family = AF_INET;
  to.sin_addr.s_addr = htonl(LOOPBACK);
  to.sin_port = htons((uint16_t)port);
  if (sendto(data_socket, payload, length, 0, (struct sockaddr *)&to, sizeof to) != length) {
    stats.send_errors++;
    note("send to port %u failed: %s", port, strerror(errno));
  }
}

static void take_arp(const uint8_t *frame, int length) {
  if (length < 42 || get16(frame + 14) != 1 || get16(frame + 16) != 0x0800 || get16(frame + 20) != 2 ||
      get32(frame + 28) != DEVICE_IP) {
    stats.other_frames++;
    note("ARP frame ignored");
    return;
  }
  memcpy(device_mac, frame + 22, 6);
  device_mac_known = 1;
  stats.arp_replies++;
  note("arp reply %02x:%02x:%02x:%02x:%02x:%02x", device_mac[0], device_mac[1], device_mac[2], device_mac[3],
       device_mac[4], device_mac[5]);
  release_held();
}

static void take_udp(const uint8_t *frame, int length) {
  const uint8_t *ip = frame + 14;
  const uint8_t *udp = ip + 20;
  const uint8_t *payload = udp + 8;
  unsigned total, source, destination, size;

  if (length < 42 || ip[0] != 0x45 || ip_checksum(ip) != 0 || ip[9] != 17) {
    stats.bad_frames++;
    note("IPv4 frame refused");
    return;
  }
  total = get16(ip + 2);
  size = get16(udp + 4);
  if (total + 14 > (unsigned)length || size != total - 20 || size < 8) {
    stats.bad_frames++;
    note("IPv4 frame with inconsistent lengths");
    return;
  }
  size -= 8;
  if (get32(ip + 16) != LOOPBACK) {
    stats.misaddressed++;
    note("UDP to %08x, not to the host", get32(ip + 16));
    return;
  }
  source = get16(udp);
  destination = get16(udp + 2);
  if (source == REGISTER_PORT) {
    unsigned seq = size >= 4 ? get16(payload + 2) : 0;
    unsigned op = size >= 5 ? payload[4] : 0;
    request_unanswered = 0;
    if (drop_left > 0 && (drop_seq < 0 || (unsigned)drop_seq == seq) && (drop_op < 0 || (unsigned)drop_op == op)) {
      drop_left--;
      stats.responses_dropped++;
      note("response seq %u status %u dropped", seq, size >= 6 ? payload[5] : 0);
      return;
    }
    stats.responses++;
    note("response port %u seq %u op %u status %u count %u", destination, seq, op, size >= 6 ? payload[5] : 0,
         size >= 7 ? payload[6] : 0);
  } else if (source == STREAM_PORT) {
    stats.stream_packets++;
    if (size >= 8)
      note("stream port %u type %u index %u sequence %u, %u bytes", destination, payload[2], payload[3],
           get32(payload + 4), size);
  } else {
    stats.other_frames++;
    note("UDP from port %u ignored", source);
    return;
  }
  forward(payload, (int)size, destination);
}

static void take_frame(int error) {
  const uint8_t *frame = rx_bytes + 8;
  int length = rx_length - 8;
  stats.device_frames++;
  if (error || rx_overflow || rx_length < 8 + 64) {
    stats.bad_frames++;
    note("frame of %d bytes refused (error %d)", rx_length, error);
    return;
  }
  for (int index = 0; index < 7; index++)
    if (rx_bytes[index] != 0x55) {
      stats.bad_frames++;
      note("frame without preamble");
      return;
    }
  if (rx_bytes[7] != 0xD5 || crc32_update(0xFFFFFFFFu, frame, length) != 0xDEBB20E3u) {
    stats.bad_frames++;
    note("frame of %d bytes with a bad delimiter or FCS", length);
    return;
  }
  if (memcmp(frame, host_mac, 6) != 0 && memcmp(frame, broadcast, 6) != 0) {
    stats.misaddressed++;
    note("frame to %02x:%02x:%02x:%02x:%02x:%02x, not to the host", frame[0], frame[1], frame[2], frame[3],
         frame[4], frame[5]);
    return;
  }
  switch (get16(frame + 12)) {
    case 0x0806: take_arp(frame, length - 4); break;
    case 0x0800: take_udp(frame, length - 4); break;
    default:
      stats.other_frames++;
      note("frame of type %04x ignored", get16(frame + 12));
  }
}

// ----------------------------------------------------------------------------
// Sockets
// ----------------------------------------------------------------------------
static int open_socket(int port) {
  struct sockaddr_in address;
  int handle = socket(AF_INET, SOCK_DGRAM, 0);
  if (handle < 0) return -1;
  memset(&address, 0, sizeof address);
  address.sin_family = AF_INET;
  address.sin_addr.s_addr = htonl(LOOPBACK);
  address.sin_port = htons((uint16_t)port);
  if (bind(handle, (struct sockaddr *)&address, sizeof address) != 0 ||
      fcntl(handle, F_SETFL, O_NONBLOCK) != 0) {
    close(handle);
    return -1;
  }
  return handle;
}

static void take_datagram(const uint8_t *payload, int length, uint16_t port) {
  stats.datagrams++;
  if (length > FRAME_LIMIT - 100) {
    stats.oversize++;
    note("datagram of %d bytes from port %u too long", length, port);
    return;
  }
  // Until the device answers ARP only the newest datagram is kept, as a
  // network that resolves an address would hold one
  if (!device_mac_known) {
    if (held_waiting) stats.held_dropped++;
    memcpy(held.bytes, payload, length);
    held.length = length;
    held_port = port;
    held_waiting = 1;
    send_arp_request();
    return;
  }

  // A retry after silence asks for the MAC address again, since the device
  // may have been given a new one or reconfigured
  if (request_unanswered) send_arp_request();
  send_request(payload, length, port);
}

static void answer(const struct sockaddr_in *to, const char *format, ...) {
  char text[1024];
  va_list arguments;
  va_start(arguments, format);
  vsnprintf(text, sizeof text, format, arguments);
  va_end(arguments);
  sendto(control_socket, text, strlen(text), 0, (const struct sockaddr *)to, sizeof *to);
}

static void take_command(char *text, const struct sockaddr_in *from) {
  int count, seq = -1, op = -1;
  if (strncmp(text, "ping", 4) == 0) {
    answer(from, "pong %.3f", now_ns);
  } else if (sscanf(text, "drop %d %d %d", &count, &seq, &op) >= 1) {
    drop_left = count;
    drop_seq = seq;
    drop_op = op;
    note("control: drop %d responses of seq %d op %d (-1 any)", count, seq, op);
    answer(from, "ok");
  } else if (strncmp(text, "stats", 5) == 0) {
    answer(from,
           "time_ns=%.3f datagrams=%ld frames_sent=%ld arp_requests=%ld arp_replies=%ld device_frames=%ld "
           "bad_frames=%ld misaddressed=%ld responses=%ld responses_dropped=%ld stream_packets=%ld "
           "other_frames=%ld oversize=%ld held_dropped=%ld send_errors=%ld restarts=%ld drop_left=%d",
           now_ns, stats.datagrams, stats.frames_sent, stats.arp_requests, stats.arp_replies, stats.device_frames,
           stats.bad_frames, stats.misaddressed, stats.responses, stats.responses_dropped, stats.stream_packets,
           stats.other_frames, stats.oversize, stats.held_dropped, stats.send_errors, stats.restarts, drop_left);
  } else if (strncmp(text, "restart", 7) == 0) {
    // A new socket on the same port, and the device's MAC address learned again
    close(data_socket);
    data_socket = open_socket(data_port);
    device_mac_known = 0;
    held_waiting = 0;
    request_unanswered = 0;
    stats.restarts++;
    note("control: bridge restarted");
    answer(from, data_socket < 0 ? "error %s" : "ok", strerror(errno));
  } else if (strncmp(text, "quit", 4) == 0) {
    quit_requested = 1;
    note("control: quit");
    answer(from, "ok");
  } else {
    answer(from, "error unknown command");
  }
}

static void poll_sockets(void) {
  uint8_t buffer[2048];
  struct sockaddr_in from;
  socklen_t size;
  ssize_t length;

  for (;;) {
    size = sizeof from;
    length = recvfrom(control_socket, buffer, sizeof buffer - 1, 0, (struct sockaddr *)&from, &size);
    if (length < 0) break;
    buffer[length] = 0;
    take_command((char *)buffer, &from);
  }
  while (data_socket >= 0) {
    size = sizeof from;
    length = recvfrom(data_socket, buffer, sizeof buffer, 0, (struct sockaddr *)&from, &size);
    if (length < 0) break;
    take_datagram(buffer, (int)length, ntohs(from.sin_port));
  }
}

// ----------------------------------------------------------------------------
// Entry points for the testbench
// ----------------------------------------------------------------------------
int bridge_open(int port, int control_port, const char *log_path) {
  data_port = port;
  data_socket = open_socket(port);
  control_socket = open_socket(control_port);
  if (data_socket < 0 || control_socket < 0) {
    fprintf(stderr, "udp_bridge: cannot bind 127.0.0.1 ports %d and %d: %s\n", port, control_port,
            strerror(errno));
    return -1;
  }
  if (log_path && *log_path) {
    log_file = fopen(log_path, "w");
    if (!log_file) {
      fprintf(stderr, "udp_bridge: cannot write %s\n", log_path);
      return -1;
    }
  }
  note("bridge on 127.0.0.1 port %d, control port %d", port, control_port);
  return 0;
}

// The next byte time on the receive pins: 0x100 | byte inside a frame, 0
// between frames, and 0x200 once a quit has been asked for.
int bridge_line(double time_ns) {
  now_ns = time_ns;
  if (line_position == 0 && gap_left == 0) {
    if (--poll_countdown <= 0) {
      poll_countdown = POLL_INTERVAL;
      poll_sockets();
    }
    if (queue_count == 0) return quit_requested ? 0x200 : 0;
  }
  if (gap_left > 0) {
    gap_left--;
    return 0;
  }
  {
    struct line_frame *frame = &queue[queue_head];
    int value = 0x100 | frame->bytes[line_position++];
    if (line_position == frame->length) {
      line_position = 0;
      gap_left = GAP_BYTES;
      queue_head = (queue_head + 1) % QUEUE_LIMIT;
      queue_count--;
    }
    return value;
  }
}

void bridge_take(int value) {
  if (rx_length < FRAME_LIMIT) rx_bytes[rx_length++] = (uint8_t)value;
  else rx_overflow = 1;
}

void bridge_take_end(int error, double time_ns) {
  now_ns = time_ns;
  take_frame(error);
  rx_length = 0;
  rx_overflow = 0;
}

#ifdef __cplusplus
}
#endif

# ============================================================================
# udp.py : UDP socket owner shared by client and receiver
# ============================================================================

import socket


class UdpEndpoint:
    def __init__(self, address="", port=0, receive_buffer=None):
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        if receive_buffer:
            self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, receive_buffer)
        self.socket.bind((address, port))

    @property
    def port(self):
        return self.socket.getsockname()[1]

    def close(self):
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

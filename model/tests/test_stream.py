import pytest

import standards
from nvmetcp_model import link
from nvmetcp_model.image import Config, Mismatch, PortConfig, Scoreboard

# one connection on port 0 of variant A, scripted from the host, the array and the image's side;
# the expected PDUs are put together field by field from the specification's NVMe/TCP chapter

IMAGE_MAC = 0x020000000010
IMAGE_IP = 0x0A000001
HOST_MAC = 0x0A1B2C3D4E5F
HOST_IP = 0x0A000002
HOST_PORT = 50000
LISTEN_PORT = 4420
HOST_ISS = 0xFFFFFF00
IMAGE_ISS = 0x20000000
HOST_WINDOW = 1024
IMAGE_WINDOW = 128
MSS = 1460

SYN, RST, PSH, ACK = 0x02, 0x04, 0x08, 0x10
EPOCH = 1
CONNECTION = 0x003
TAG = 5
CID = 0x1234
CONNECT_CID = 0x0001
CONNECT_TAG = 1
READ_TAG = 2

# Transient Transport Error, status code type 0h, status code 22h, DNR clear (NVM Express Base
# Specification, Revision 2.0, section Generic Command Status Definition), with the phase tag in bit 0
TRANSIENT_TRANSPORT_ERROR = (0x22 << 1) | (0x0 << 9)

FIRST = bytes((index * 7 + 1) & 0xFF for index in range(2048))
SECOND = bytes((index * 11 + 3) & 0xFF for index in range(2048))
ARRAY_CQE = standards.cqe(CID, 0, sqhd=0x0007, sqid=0x0001, dw0=0x01020304)
READ_SQE = standards.read_sqe(CID, nsid=1, slba=0x10, blocks=8, length=4096)
CONNECT_SQE = standards.connect_sqe(CONNECT_CID, qid=1, sqsize=31)
CONNECT_DATA = bytes(16) + b"\xff\xff" + bytes(1006)


def image_ports():
    return [PortConfig(mac=IMAGE_MAC + port, ip=IMAGE_IP + (port << 8)) for port in range(4)]


class Session:
    def __init__(self, header_digest=True, data_digest=True):
        self.board = Scoreboard(Config(ports=image_ports()))
        self.header_digest = header_digest
        self.data_digest = data_digest
        self.host_sent = 0
        self.image_sent = 0

    # storage link up, then the Abort of every connection number after the core reset
    def link_up(self):
        assert self.board.dut_message(link.Retrain(EPOCH)) is True
        assert self.board.link_item(link.Slots(EPOCH, 64)) == "up"
        for port in range(4):
            for local in range(32):
                number = link.connection_number(port, local)
                assert self.board.dut_message(link.Abort(EPOCH, number)) is True
                assert self.board.link_item(link.AbortDone(EPOCH, number)) == "accepted"

    def host(self, payload=b"", flags=ACK | PSH):
        frame = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, LISTEN_PORT,
                                    HOST_ISS + 1 + self.host_sent, IMAGE_ISS + 1, flags, HOST_WINDOW, payload)
        self.host_sent += len(payload)
        return self.board.host_frame(0, frame)

    def open(self):
        syn = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, LISTEN_PORT, HOST_ISS, 0, SYN,
                                  65535, options=bytes.fromhex("020405b4 01030307"))
        assert self.board.host_frame(0, syn) == "syn"
        syn_ack = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT, IMAGE_ISS,
                                      HOST_ISS + 1, SYN | ACK, IMAGE_WINDOW, options=bytes.fromhex("020405b4 01030300"))
        assert self.board.dut_frame(0, syn_ack) is True
        assert self.host(standards.icreq(self.header_digest | self.data_digest << 1)) == "segment"

    def image_frame(self, offset, chunk, flags):
        return standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT,
                                   IMAGE_ISS + 1 + offset, HOST_ISS + 1 + self.host_sent, flags, IMAGE_WINDOW,
                                   chunk)

    def image_frames(self, pdus):
        frames = []
        for pdu in pdus:
            for start in range(0, len(pdu), MSS):
                chunk = pdu[start:start + MSS]
                end = start + len(chunk) == len(pdu)
                frames.append(self.image_frame(self.image_sent, chunk, ACK | (PSH if end else 0)))
                self.image_sent += len(chunk)
        return frames

    @property
    def connection(self):
        return self.board.connection(0, HOST_IP, HOST_PORT)

    def read(self, frames=(FIRST, SECOND)):
        assert self.host(standards.capsule_cmd(READ_SQE, header_digest=self.header_digest)) == "segment"
        assert self.board.dut_message(link.Command(EPOCH, TAG, CONNECTION, READ_SQE)) is True
        for frame in frames:
            assert self.board.link_item(link.Ready(EPOCH, CONNECTION, len(frame))) == "accepted"
            assert self.board.dut_message(link.Credit(EPOCH, CONNECTION, len(frame))) is True

    def data(self, tag, offset, payload, last):
        return self.board.link_item(link.DataFrame(EPOCH, tag, offset, payload, last))

    def c2h(self, offset, payload, last):
        return standards.c2h_data(CID, offset, payload, last, self.header_digest, self.data_digest)

    def resp(self, entry):
        return standards.capsule_resp(entry, self.header_digest)

    def icresp(self):
        return standards.icresp(self.header_digest | self.data_digest << 1)


def read_to_completion(session):
    session.link_up()
    session.open()
    session.read()
    assert session.data(TAG, 0, FIRST, False) == "accepted"
    assert session.data(TAG, 2048, SECOND, True) == "accepted"
    assert session.board.link_item(link.Completion(EPOCH, TAG, ARRAY_CQE)) == "accepted"
    return [session.icresp(), session.c2h(0, FIRST, False), session.c2h(2048, SECOND, True),
            session.resp(ARRAY_CQE)]


# expected stream

@pytest.mark.parametrize("header_digest, data_digest", [(True, True), (False, False), (True, False), (False, True)])
def test_read_stream_matches_hand_assembly(header_digest, data_digest):
    session = Session(header_digest, data_digest)
    pdus = read_to_completion(session)
    assert session.connection.expected_stream() == b"".join(pdus)


def test_read_stream_field_checks():
    session = Session()
    pdus = read_to_completion(session)
    stream = session.connection.expected_stream()
    first = stream[128:128 + 2080]
    second = stream[128 + 2080:128 + 4160]
    response = stream[128 + 4160:]
    assert first[0] == 0x07 and first[1] == 0x03 and second[1] == 0x07
    assert first[12:16] == bytes(4) and second[12:16] == (2048).to_bytes(4, "little")
    assert first[8:10] == second[8:10] == CID.to_bytes(2, "little")
    assert response[0] == 0x05 and response[8:24] == ARRAY_CQE and len(response) == 28
    assert len(pdus) == 4


def test_read_stream_accepted_from_the_image():
    session = Session()
    pdus = read_to_completion(session)
    for frame in session.image_frames(pdus):
        assert session.board.dut_frame(0, frame) is True
    statistics = session.board.finish()
    assert statistics["pdus"] == 4


# checks seen to fail

def test_scoreboard_flags_a_flipped_stream_byte():
    session = Session()
    pdus = read_to_completion(session)
    frames = session.image_frames(pdus[:1])
    assert session.board.dut_frame(0, frames[0]) is True
    bad = bytearray(pdus[1][:MSS])
    bad[700] ^= 0x01
    with pytest.raises(Mismatch) as error:
        session.board.dut_frame(0, session.image_frame(128, bytes(bad), ACK))
    assert "differs" in str(error.value)


def test_scoreboard_flags_a_damaged_frame():
    session = Session()
    pdus = read_to_completion(session)
    frame = bytearray(session.image_frames(pdus[:1])[0])
    frame[60] ^= 0x40
    with pytest.raises(Mismatch):
        session.board.dut_frame(0, bytes(frame))


def test_scoreboard_flags_response_ahead_of_data():
    session = Session()
    pdus = read_to_completion(session)
    for frame in session.image_frames([pdus[0]]):
        assert session.board.dut_frame(0, frame) is True
    session.image_sent = 128
    with pytest.raises(Mismatch):
        for frame in session.image_frames([pdus[3]]):
            session.board.dut_frame(0, frame)


def test_scoreboard_flags_missing_pdu_at_finish():
    session = Session()
    pdus = read_to_completion(session)
    for frame in session.image_frames(pdus[:3]):
        assert session.board.dut_frame(0, frame) is True
    with pytest.raises(Mismatch):
        session.board.finish()


def test_scoreboard_flags_command_before_reset_abort_done():
    session = Session()
    assert session.board.dut_message(link.Retrain(EPOCH)) is True
    assert session.board.link_item(link.Slots(EPOCH, 64)) == "up"
    session.open()
    session.host(standards.capsule_cmd(READ_SQE, header_digest=True))
    with pytest.raises(Mismatch):
        session.board.dut_message(link.Command(EPOCH, TAG, CONNECTION, READ_SQE))


def test_scoreboard_flags_credit_without_ready():
    session = Session()
    session.link_up()
    session.open()
    session.host(standards.capsule_cmd(READ_SQE, header_digest=True))
    assert session.board.dut_message(link.Command(EPOCH, TAG, CONNECTION, READ_SQE)) is True
    with pytest.raises(Mismatch):
        session.board.dut_message(link.Credit(EPOCH, CONNECTION, 2048))


def test_scoreboard_flags_wrong_retrain_epoch():
    session = Session()
    with pytest.raises(Mismatch):
        session.board.dut_message(link.Retrain(EPOCH + 1))


# retrain while a read is outstanding

def connect(session, complete):
    assert session.host(standards.capsule_cmd(CONNECT_SQE, CONNECT_DATA, session.header_digest,
                                              session.data_digest)) == "segment"
    assert session.board.dut_message(link.Command(EPOCH, CONNECT_TAG, CONNECTION, CONNECT_SQE,
                                                  CONNECT_DATA)) is True
    if complete:
        entry = standards.cqe(CONNECT_CID, 0, sqhd=0x0001, sqid=0x0001)
        assert session.board.link_item(link.Completion(EPOCH, CONNECT_TAG, entry)) == "accepted"
        return entry
    return None


def test_retrain_answers_forwarded_connect():
    # before any CQE from the array, dword 2 holds the Connect command's queue identifier and head 0
    session = Session()
    session.link_up()
    session.open()
    connect(session, complete=False)
    assert session.board.link_lost("register request").startswith("lost")
    generated = standards.cqe(CONNECT_CID, TRANSIENT_TRANSPORT_ERROR, sqhd=0, sqid=1)
    assert session.connection.expected_stream() == session.icresp() + session.resp(generated)


def test_retrain_mid_read_sends_error_response_after_delivered_data():
    session = Session()
    session.link_up()
    session.open()
    connect_cqe = connect(session, complete=True)
    assert session.host(standards.capsule_cmd(READ_SQE, header_digest=True)) == "segment"
    assert session.board.dut_message(link.Command(EPOCH, READ_TAG, CONNECTION, READ_SQE)) is True
    for _ in range(2):
        assert session.board.link_item(link.Ready(EPOCH, CONNECTION, 2048)) == "accepted"
        assert session.board.dut_message(link.Credit(EPOCH, CONNECTION, 2048)) is True
    assert session.data(READ_TAG, 0, FIRST, False) == "accepted"
    assert session.board.link_lost("forwarded clock lost").startswith("lost")

    generated = standards.cqe(CID, TRANSIENT_TRANSPORT_ERROR, sqhd=0x0001, sqid=0x0001)
    expected = [session.icresp(), session.resp(connect_cqe), session.c2h(0, FIRST, False), session.resp(generated)]
    assert session.connection.expected_stream() == b"".join(expected)

    for frame in session.image_frames(expected):
        assert session.board.dut_frame(0, frame) is True
    assert session.board.dut_message(link.Retrain(EPOCH + 1)) is True
    assert session.board.link_item(link.Slots(EPOCH + 1, 64)) == "up"
    session.board.finish()


def assert_generated(pdu, cid, status):
    # dword 2 is left out: without a Connect on the connection its queue identifier is not defined
    header = standards.common(0x05, 0x01, 24, 0, 28)
    assert pdu[:8] == header and pdu[24:28] == standards.digest(standards.crc32c(pdu[:24]))
    assert pdu[8:16] == bytes(8)
    assert pdu[20:24] == cid.to_bytes(2, "little") + status.to_bytes(2, "little")


def test_wrong_epoch_loses_lock_and_answers_the_read():
    session = Session()
    session.link_up()
    session.open()
    session.read()
    assert session.board.link_item(link.DataFrame(EPOCH + 1, TAG, 0, FIRST, False)).startswith("lost")
    stream = session.connection.expected_stream()
    assert stream[:128] == session.icresp() and len(stream) == 128 + 28
    assert_generated(stream[128:], CID, TRANSIENT_TRANSPORT_ERROR)


def test_bad_link_crc_loses_lock_and_answers_the_read():
    session = Session()
    session.link_up()
    session.open()
    session.read()
    words = link.encode(link.DataFrame(EPOCH, TAG, 0, FIRST, False))
    words[100] ^= 1 << 17
    assert session.board.link_words(words).startswith("lost")
    assert_generated(session.connection.expected_stream()[-28:], CID, TRANSIENT_TRANSPORT_ERROR)


def test_offset_gap_loses_lock():
    session = Session()
    session.link_up()
    session.open()
    session.read()
    assert session.data(TAG, 2048, SECOND, True).startswith("lost")


def test_frame_beyond_read_length_loses_lock():
    session = Session()
    session.link_up()
    session.open()
    session.read()
    assert session.data(TAG, 0, FIRST, False) == "accepted"
    assert session.board.link_item(link.Ready(EPOCH, CONNECTION, 8)) == "accepted"
    assert session.board.dut_message(link.Credit(EPOCH, CONNECTION, 8)) is True
    assert session.data(TAG, 2048, SECOND, False) == "accepted"
    assert session.data(TAG, 4096, bytes(8), True).startswith("lost")


def test_scoreboard_flags_retransmission_that_differs():
    session = Session()
    pdus = read_to_completion(session)
    frames = session.image_frames(pdus)
    for frame in frames[:3]:
        assert session.board.dut_frame(0, frame) is True
    again = bytearray(pdus[1][:MSS])
    again[5] ^= 0x80
    with pytest.raises(Mismatch) as error:
        session.board.dut_frame(0, session.image_frame(128, bytes(again), ACK))
    assert "retransmitted" in str(error.value)


def test_retransmission_of_the_same_bytes_is_accepted():
    session = Session()
    pdus = read_to_completion(session)
    frames = session.image_frames(pdus)
    for frame in frames[:3] + frames[1:3] + frames[3:]:
        assert session.board.dut_frame(0, frame) is True
    session.board.finish()


def image_frame_at(session, offset, chunk, flags):
    return standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT,
                               IMAGE_ISS + 1 + offset, HOST_ISS + 1 + session.host_sent, flags, IMAGE_WINDOW, chunk)


def test_resend_at_a_pdu_end_may_leave_psh_out():
    session = Session()
    pdus = read_to_completion(session)
    frames = session.image_frames(pdus)
    for frame in frames[:2]:
        assert session.board.dut_frame(0, frame) is True
    assert session.board.dut_frame(0, image_frame_at(session, 0, pdus[0], ACK)) is True
    for frame in frames[2:]:
        assert session.board.dut_frame(0, frame) is True
    session.board.finish()


def test_first_transmission_at_a_pdu_end_needs_psh():
    session = Session()
    pdus = read_to_completion(session)
    with pytest.raises(Mismatch) as error:
        session.board.dut_frame(0, image_frame_at(session, 0, pdus[0], ACK))
    assert "PSH clear" in str(error.value)


def test_psh_inside_a_pdu_is_flagged():
    session = Session()
    pdus = read_to_completion(session)
    assert session.board.dut_frame(0, image_frame_at(session, 0, pdus[0], ACK | PSH)) is True
    with pytest.raises(Mismatch) as error:
        session.board.dut_frame(0, image_frame_at(session, len(pdus[0]), pdus[1][:MSS], ACK | PSH))
    assert "PSH set" in str(error.value)


# arp and closed ports (RFC 826, RFC 9293 section 3.10.7.1)

def arp_frame(operation, sender_mac, sender_ip, target_mac, target_ip, destination):
    packet = (bytes.fromhex("0001 0800 06 04") + operation.to_bytes(2, "big") + standards.mac_bytes(sender_mac)
              + sender_ip.to_bytes(4, "big") + standards.mac_bytes(target_mac) + target_ip.to_bytes(4, "big"))
    return standards.ethernet(destination, sender_mac, 0x0806, packet)


def test_arp_request_is_answered_to_the_sender():
    board = Scoreboard(Config(ports=image_ports()))
    assert board.host_frame(0, arp_frame(1, HOST_MAC, HOST_IP, 0, IMAGE_IP, 0xFFFFFFFFFFFF)) == "arp"
    reply = arp_frame(2, IMAGE_MAC, IMAGE_IP, HOST_MAC, HOST_IP, HOST_MAC)
    assert board.expected_arp_replies(0) == [reply]
    assert board.dut_frame(0, reply) is True


def test_arp_request_for_another_address_is_dropped():
    board = Scoreboard(Config(ports=image_ports()))
    assert board.host_frame(0, arp_frame(1, HOST_MAC, HOST_IP, 0, IMAGE_IP + 5, 0xFFFFFFFFFFFF)) == "dropped"
    assert board.expected_arp_replies(0) == []
    with pytest.raises(Mismatch):
        board.dut_frame(0, arp_frame(2, IMAGE_MAC, IMAGE_IP, HOST_MAC, HOST_IP, HOST_MAC))


def test_syn_to_a_closed_port_is_reset():
    board = Scoreboard(Config(ports=image_ports()))
    syn = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, 80, 0x1000, 0, SYN, 65535)
    assert board.host_frame(0, syn) == "reset"
    reset = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, 80, HOST_PORT, 0, 0x1001, RST | ACK, 0)
    wrong = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, 80, HOST_PORT, 0, 0x1000, RST | ACK, 0)
    with pytest.raises(Mismatch):
        Scoreboard(Config(ports=image_ports())).dut_frame(0, reset)
    with pytest.raises(Mismatch):
        board.dut_frame(0, wrong)


def test_syn_to_a_closed_port_reset_matches():
    board = Scoreboard(Config(ports=image_ports()))
    syn = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, 80, 0x1000, 0, SYN, 65535)
    assert board.host_frame(0, syn) == "reset"
    reset = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, 80, HOST_PORT, 0, 0x1001, RST | ACK, 0)
    assert board.dut_frame(0, reset) is True


def test_retrain_epoch_wraps_at_eight_bits():
    board = Scoreboard(Config(ports=image_ports(), initial_epoch=0xFF))
    assert board.dut_message(link.Retrain(0x00)) is True
    assert board.link_item(link.Slots(0x00, 16)) == "up"


# pdu checks on the host's stream, answered with C2HTermReq or a CapsuleResp that the image makes

DATA_SGL_LENGTH_INVALID = (0x0F << 1) | (1 << 15)
SGL_DESCRIPTOR_TYPE_INVALID = (0x11 << 1) | (1 << 15)


def opened(header_digest=True, data_digest=True, icreq=True):
    session = Session(header_digest, data_digest)
    session.link_up()
    if icreq:
        session.open()
        return session
    syn = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, LISTEN_PORT, HOST_ISS, 0, SYN,
                              65535, options=bytes.fromhex("020405b4 01030307"))
    assert session.board.host_frame(0, syn) == "syn"
    syn_ack = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT, IMAGE_ISS,
                                  HOST_ISS + 1, SYN | ACK, IMAGE_WINDOW, options=bytes.fromhex("020405b4 01030300"))
    assert session.board.dut_frame(0, syn_ack) is True
    return session


def test_capsule_before_icreq_is_a_sequence_error():
    session = opened(icreq=False)
    session.host(standards.capsule_cmd(READ_SQE, header_digest=True))
    assert session.connection.expected_stream() == standards.term_req(0x02, 0)


@pytest.mark.parametrize("pfv, hpda, fei", [(1, 0, 8), (0, 1, 10)])
def test_icreq_unsupported_parameter(pfv, hpda, fei):
    session = opened(icreq=False)
    session.host(standards.icreq(0x03, pfv=pfv, hpda=hpda))
    assert session.connection.expected_stream() == standards.term_req(0x06, fei)


def test_second_icreq_is_a_sequence_error():
    session = opened()
    session.host(standards.icreq(0x03))
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x02, 0)


def test_h2c_data_is_an_invalid_header_field():
    session = opened()
    header = standards.common(0x06, 0x01, 24, 28, 28 + 8 + 4) + bytes(16)
    session.host(header + standards.digest(standards.crc32c(header)) + bytes(8) + bytes(4))
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x01, 0)


def capsule_header_with(hlen=72, flags=0x01, pdo=0, plen=76):
    header = standards.common(0x04, flags, hlen, pdo, plen) + READ_SQE
    return header + standards.digest(standards.crc32c(header))


@pytest.mark.parametrize("pdu, fei", [
    (capsule_header_with(hlen=70), 2),
    (capsule_header_with(flags=0x00, plen=72), 1),
    (capsule_header_with(flags=0x03, pdo=74, plen=76 + 16 + 4), 3),
    (capsule_header_with(flags=0x03, pdo=76, plen=9000), 4),
])
def test_capsule_header_checks(pdu, fei):
    session = opened()
    session.host(pdu)
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x01, fei)


def test_capsule_header_digest_error_returns_the_received_digest():
    session = opened()
    pdu = bytearray(standards.capsule_cmd(READ_SQE, header_digest=True))
    received = int.from_bytes(pdu[72:76], "little") ^ 0x00010000
    pdu[72:76] = received.to_bytes(4, "little")
    session.host(bytes(pdu))
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x03, received)


def completed_connect():
    session = opened()
    entry = connect(session, complete=True)
    return session, entry


def test_in_capsule_data_over_1024_bytes():
    session, entry = completed_connect()
    sqe = standards.write_sqe(CID, 1, 0, 4, 2048, 0x01)
    session.host(standards.capsule_cmd(sqe, bytes(2048), header_digest=True, data_digest=True))
    generated = standards.cqe(CID, DATA_SGL_LENGTH_INVALID, sqhd=0x0001, sqid=0x0001)
    assert session.connection.expected_stream() == session.icresp() + session.resp(entry) + session.resp(generated)
    with pytest.raises(Mismatch):
        session.board.dut_message(link.Command(EPOCH, 9, CONNECTION, sqe, bytes(1024)))


def test_capsule_data_digest_error():
    session, entry = completed_connect()
    sqe = standards.write_sqe(CID, 1, 0, 1, 512, 0x01)
    pdu = bytearray(standards.capsule_cmd(sqe, bytes(range(256)) * 2, header_digest=True, data_digest=True))
    pdu[-1] ^= 0x01
    session.host(bytes(pdu))
    generated = standards.cqe(CID, TRANSIENT_TRANSPORT_ERROR, sqhd=0x0001, sqid=0x0001)
    assert session.connection.expected_stream() == session.icresp() + session.resp(entry) + session.resp(generated)


def test_host_data_through_r2t_is_refused():
    session, entry = completed_connect()
    sqe = standards.write_sqe(CID, 1, 0, 8, 4096, 0x5A)
    session.host(standards.capsule_cmd(sqe, header_digest=True))
    generated = standards.cqe(CID, SGL_DESCRIPTOR_TYPE_INVALID, sqhd=0x0001, sqid=0x0001)
    assert session.connection.expected_stream() == session.icresp() + session.resp(entry) + session.resp(generated)


def test_capsule_split_over_segments_is_reassembled():
    session = opened()
    pdu = standards.capsule_cmd(CONNECT_SQE, CONNECT_DATA, header_digest=True, data_digest=True)
    for start in range(0, len(pdu), 144):
        assert session.host(pdu[start:start + 144]) == "segment"
    assert session.board.dut_message(link.Command(EPOCH, CONNECT_TAG, CONNECTION, CONNECT_SQE,
                                                  CONNECT_DATA)) is True


def test_capsule_shorter_than_its_header():
    session = opened()
    session.host(capsule_header_with(flags=0x01, pdo=0, plen=74)[:74])
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x01, 4)


@pytest.mark.parametrize("offset, value, fei", [(2, 127, 2), (1, 0x01, 1), (3, 4, 3), (4, 129, 4)])
def test_icreq_header_checks(offset, value, fei):
    session = opened(icreq=False)
    pdu = bytearray(standards.icreq(0x03))
    pdu[offset] = value
    session.host(bytes(pdu))
    assert session.connection.expected_stream() == standards.term_req(0x01, fei)


@pytest.mark.parametrize("pdu_type", [0x01, 0x03, 0x05, 0x07, 0x09, 0x0A])
def test_pdu_types_a_host_may_not_send(pdu_type):
    session = opened()
    header = standards.common(pdu_type, 0x01, 24, 0, 28) + bytes(16)
    session.host(header + standards.digest(standards.crc32c(header)))
    assert session.connection.expected_stream() == session.icresp() + standards.term_req(0x01, 0)


def test_h2c_term_req_is_never_answered():
    session = opened()
    session.host(standards.term_req(0x01, 0, pdu_type=0x02))
    assert session.connection.expected_stream() == session.icresp()


# link items that end the epoch, and items that must not

def test_frame_without_grant_loses_lock():
    session = opened()
    assert session.host(standards.capsule_cmd(READ_SQE, header_digest=True)) == "segment"
    assert session.board.dut_message(link.Command(EPOCH, TAG, CONNECTION, READ_SQE)) is True
    assert session.data(TAG, 0, FIRST, False).startswith("lost")


def test_frame_of_another_length_than_granted_loses_lock():
    session = opened()
    session.read()
    assert session.data(TAG, 0, FIRST[:1024], False).startswith("lost")


def test_receive_error_item_loses_lock():
    session = opened()
    session.read()
    assert session.board.link_item(link.ReceiveError(EPOCH)).startswith("lost")
    assert_generated(session.connection.expected_stream()[-28:], CID, TRANSIENT_TRANSPORT_ERROR)


def test_completion_for_unknown_tag_loses_lock():
    session = opened()
    session.read()
    assert session.board.link_item(link.Completion(EPOCH, TAG + 1, ARRAY_CQE)).startswith("lost")


def test_completion_with_another_cid_loses_lock():
    session = opened()
    session.read()
    assert session.data(TAG, 0, FIRST, False) == "accepted"
    assert session.data(TAG, 2048, SECOND, True) == "accepted"
    other = standards.cqe(CID ^ 0x0100, 0, sqhd=0x0007, sqid=0x0001)
    assert session.board.link_item(link.Completion(EPOCH, TAG, other)).startswith("lost")


def test_abort_done_for_connection_not_aborting_is_ignored():
    session = opened()
    session.read()
    assert not session.board.link_item(link.AbortDone(EPOCH, 0x010)).startswith("lost")
    assert session.data(TAG, 0, FIRST, False) == "accepted"


def test_close_resets_and_aborts_the_connection():
    session, entry = completed_connect()
    assert session.board.link_item(link.Close(EPOCH, CONNECTION)) == "accepted"
    for frame in session.image_frames([session.icresp(), session.resp(entry)]):
        assert session.board.dut_frame(0, frame) is True
    reset = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT,
                                IMAGE_ISS + 1 + session.image_sent, HOST_ISS + 1 + session.host_sent, RST | ACK, 0)
    assert session.board.dut_frame(0, reset) is True
    assert session.board.dut_message(link.Abort(EPOCH, CONNECTION)) is True
    assert session.board.link_item(link.AbortDone(EPOCH, CONNECTION)) == "accepted"
    session.board.finish()


def test_reset_equal_to_the_answer_of_a_crossing_segment():
    # the host's last ACK asks for a refusal with exactly the bytes of the RST that the Close causes
    session, entry = completed_connect()
    for frame in session.image_frames([session.icresp(), session.resp(entry)]):
        assert session.board.dut_frame(0, frame) is True
    ack = standards.tcp_frame(IMAGE_MAC, HOST_MAC, HOST_IP, IMAGE_IP, HOST_PORT, LISTEN_PORT,
                              HOST_ISS + 1 + session.host_sent, IMAGE_ISS + 1 + session.image_sent, ACK, HOST_WINDOW)
    assert session.board.host_frame(0, ack) == "segment"
    assert session.board.link_item(link.Close(EPOCH, CONNECTION)) == "accepted"
    reset = standards.tcp_frame(HOST_MAC, IMAGE_MAC, IMAGE_IP, HOST_IP, LISTEN_PORT, HOST_PORT,
                                IMAGE_ISS + 1 + session.image_sent, 0, RST, 0)
    assert session.board.dut_frame(0, reset) is True
    assert session.board.dut_message(link.Abort(EPOCH, CONNECTION)) is True
    assert session.board.link_item(link.AbortDone(EPOCH, CONNECTION)) == "accepted"
    session.board.finish()


def test_close_without_reset_is_flagged():
    session, entry = completed_connect()
    assert session.board.link_item(link.Close(EPOCH, CONNECTION)) == "accepted"
    for frame in session.image_frames([session.icresp(), session.resp(entry)]):
        assert session.board.dut_frame(0, frame) is True
    assert session.board.dut_message(link.Abort(EPOCH, CONNECTION)) is True
    with pytest.raises(Mismatch):
        session.board.finish()


def test_stream_gap_is_an_error_unless_a_frame_was_cut():
    from nvmetcp_model.image import ExpectedPdu, StreamChecker
    pdu = ExpectedPdu(bytes(range(40)), "data", "data")
    strict = StreamChecker()
    strict.add(pdu, "link")
    assert "gap" in strict.feed(20, pdu.raw[20:])[1]
    after_cut = StreamChecker()
    after_cut.gaps_allowed = True
    after_cut.add(ExpectedPdu(pdu.raw, "data", "data"), "link")
    assert after_cut.feed(20, pdu.raw[20:]) is None
    assert after_cut.missing()
    assert after_cut.feed(0, pdu.raw[:20]) is None
    assert after_cut.complete and not after_cut.missing()

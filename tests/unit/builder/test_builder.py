"""pdu_builder unit tests: every PDU compared byte for byte with the model."""
import copy

import cocotb

from harness import PLANT, RESPONSE_CAPSULE, RESPONSE_IC, RESPONSE_TERM, TXB_BLOCKS, Frame, Harness, Response
from nvmetcp_model import nvme_tcp

DIGESTS = [(False, False), (True, False), (False, True), (True, True)]

# multiples of 8 for frames before the last, any length for the last, and the lengths around a
# block edge where the PDU needs one block fewer than its credit
MIDDLE_LENGTHS = [8, 16, 24, 64, 216, 232, 240, 248, 256, 480, 488, 1024, 2040, 2048]
LAST_LENGTHS = list(range(1, 41)) + list(range(216, 272)) + [477, 1023, 2043, 2045, 2047, 2048]


def random_bytes(harness, count):
    return bytes(harness.random.randrange(256) for _ in range(count))


def plant_byte(frames):
    """A copy of the frames with one payload byte flipped, for the planted input."""
    sent = copy.deepcopy(frames)
    victim = sent[len(sent) // 2]
    data = bytearray(victim.data)
    data[len(data) // 2] ^= 0x10
    victim.data = bytes(data)
    return sent


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def c2hdata_lengths_and_digests(dut):
    """C2HData for lengths 1 to 2,048 with every digest setting."""
    harness = Harness(dut, seed=11)
    await harness.start()
    harness.handover_stall = 0.2
    frames = []
    for header_digest, data_digest in DIGESTS:
        for length, last in [(n, False) for n in MIDDLE_LENGTHS] + [(n, True) for n in LAST_LENGTHS]:
            frames.append(Frame(conn=harness.random.randrange(128), cid=harness.random.randrange(1 << 16),
                                offset=harness.random.randrange(1 << 24) & ~7, data=random_bytes(harness, length),
                                last=last, header_digest=header_digest, data_digest=data_digest))
    sent = plant_byte(frames) if PLANT == "payload" else frames
    await harness.send_frames(sent)
    await harness.drain(len(frames))
    harness.check(frames, [])
    assert harness.overruns == 0 and harness.length_errors == 0 and harness.release_errors == 0
    assert int(dut.free_blocks.value) == TXB_BLOCKS


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def responses_every_kind(dut):
    """CapsuleResp, ICResp and C2HTermReq with the digest settings that apply to each."""
    harness = Harness(dut, seed=12)
    await harness.start()
    harness.handover_stall = 0.3
    responses = []
    for header_digest in (False, True):
        for status in (0x0000, nvme_tcp.status_field(nvme_tcp.SCT_PATH, 0x03), 0xFFFE):
            cqe = nvme_tcp.make_cqe(cid=harness.random.randrange(1 << 16), status=status,
                                    sqhd=harness.random.randrange(1 << 16), sqid=harness.random.randrange(1 << 16),
                                    dw0=harness.random.randrange(1 << 32), dw1=harness.random.randrange(1 << 32))
            responses.append(Response(conn=harness.random.randrange(128), kind=RESPONSE_CAPSULE,
                                      header_digest=header_digest, cqe=cqe))
    for header_digest, data_digest in DIGESTS:
        responses.append(Response(conn=harness.random.randrange(128), kind=RESPONSE_IC,
                                  header_digest=header_digest, data_digest=data_digest))
    terms = [(nvme_tcp.FES_INVALID_HEADER_FIELD, fei) for fei in (0, 1, 2, 3, 4)]
    terms += [(nvme_tcp.FES_PDU_SEQUENCE_ERROR, 0), (nvme_tcp.FES_HEADER_DIGEST_ERROR, 0xDEADBEEF),
              (nvme_tcp.FES_UNSUPPORTED_PARAMETER, 8), (nvme_tcp.FES_UNSUPPORTED_PARAMETER, 10)]
    for fes, fei in terms:
        # digest flags on a termination request must not reach the PDU
        responses.append(Response(conn=harness.random.randrange(128), kind=RESPONSE_TERM, fes=fes, fei=fei,
                                  header_digest=True, data_digest=True))
    sent = responses
    if PLANT == "cqe":
        sent = copy.deepcopy(responses)
        sent[1].cqe = bytes([sent[1].cqe[0] ^ 1]) + sent[1].cqe[1:]
    await harness.send_responses(sent)
    await harness.drain(len(responses))
    harness.check([], responses)
    assert int(dut.free_blocks.value) == TXB_BLOCKS


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def back_to_back_frames(dut):
    """Frames without gaps: one payload word a cycle, and a fixed cost per frame."""
    harness = Harness(dut, seed=13)
    await harness.start()
    if PLANT == "gaps":
        harness.payload_gap = 0.3
    # each burst fits TXB, so that only the builder sets the pace
    bursts = [[2048] * 3, [8] * 32, [512] * 8, [2047] * 3, [1000, 8, 2048]]
    frames = []
    worst = 0.0
    for burst in bursts:
        sent = [Frame(conn=harness.random.randrange(128), cid=harness.random.randrange(1 << 16), offset=0,
                      data=random_bytes(harness, length), last=True, header_digest=True, data_digest=True)
                for length in burst]
        await harness.send_frames(sent)
        frames += sent
        await harness.drain(len(frames))
        cycles = sent[-1].taken + 1 - sent[0].started
        words = sum(-(-len(frame.data) // 8) for frame in sent)
        odd = sum(len(frame.data) % 8 for frame in sent)
        per_frame = (cycles - words - odd) / len(sent)
        worst = max(worst, per_frame)
        dut._log.info(f"frames of {sorted(set(burst))} bytes, {words} payload words in {cycles} cycles, "
                      f"{per_frame:.2f} cycles a frame beyond payload words and partial-word digest bytes")
    harness.check(frames, [])
    assert worst <= 6.0, f"{worst:.2f} cycles a frame beyond the payload words"


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def txb_full_backpressure(dut):
    """Blocks held by the scheduler stall the frame path, and the response reserve holds back requests."""
    harness = Harness(dut, seed=14)
    await harness.start()

    # responses beyond the reserve wait while no block comes back
    harness.hold_release = PLANT != "reserve"
    responses = [Response(conn=conn, kind=RESPONSE_CAPSULE, header_digest=bool(conn & 1),
                          cqe=nvme_tcp.make_cqe(cid=conn)) for conn in range(8)]
    sender = cocotb.start_soon(harness.send_responses(responses))
    await harness.clocks(200)
    # five are built into the reserve and a sixth waits in the input slot
    taken = sum(response.taken is not None for response in responses)
    assert taken == 6, f"{taken} responses taken with every reserved block held"
    assert int(dut.free_blocks.value) == TXB_BLOCKS - 5, f"{int(dut.free_blocks.value)} blocks free"
    harness.hold_release = False
    await sender
    await harness.drain(len(responses))

    # five 2,048-byte frames need 45 blocks against 32, sent without credits
    harness.credits = False
    harness.hold_release = True
    frames = [Frame(conn=1, cid=0x100 + n, offset=2048 * n, data=random_bytes(harness, 2048), last=n == 4,
                    header_digest=True, data_digest=True) for n in range(5)]
    sender = cocotb.start_soon(harness.send_frames(frames))
    await harness.clocks(2000)
    assert frames[-1].taken is None, "the last frame went in with TXB full"
    assert harness.overruns > 0 and harness.ready_low > 0
    harness.hold_release = False
    await sender
    await harness.drain(len(responses) + len(frames))
    harness.check(frames, responses)
    assert int(dut.free_blocks.value) == TXB_BLOCKS


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def allocator_free_and_reuse(dut):
    """Every block is used and given back many times, and a release of a free block is refused."""
    harness = Harness(dut, seed=15)
    await harness.start()
    harness.handover_stall = 0.5
    frames = []
    for n in range(120):
        length = harness.random.choice([8, 64, 200, 248, 1024, 2048, harness.random.randrange(1, 2049)])
        header_digest, data_digest = harness.random.choice(DIGESTS)
        frames.append(Frame(conn=n % 7, cid=n, offset=0, data=random_bytes(harness, length), last=True,
                            header_digest=header_digest, data_digest=data_digest))
    responses = [Response(conn=n % 7, kind=harness.random.choice([RESPONSE_CAPSULE, RESPONSE_IC, RESPONSE_TERM]),
                          header_digest=bool(n & 1), cqe=nvme_tcp.make_cqe(cid=n), fes=1, fei=n)
                 for n in range(40)]
    if PLANT == "leak":
        harness.skip_release = 30

    # first the whole of TXB at once: five responses in the reserve and 27 credited blocks
    harness.hold_release = True
    full_responses = [Response(conn=n, kind=RESPONSE_CAPSULE, cqe=nvme_tcp.make_cqe(cid=n)) for n in range(5)]
    full_frames = [Frame(conn=n, cid=n, offset=0, data=random_bytes(harness, 2048), last=True) for n in range(3)]
    await harness.send_responses(full_responses)
    await harness.send_frames(full_frames)
    await harness.clocks(50)
    assert int(dut.free_blocks.value) == 0, f"{int(dut.free_blocks.value)} blocks free with TXB full"
    harness.hold_release = False
    responses = full_responses + responses
    frames = full_frames + frames

    # hold the releases now and then, so that TXB fills and the high block numbers are taken too
    async def toggle():
        while True:
            await harness.clocks(harness.random.randrange(100, 600))
            harness.hold_release = not harness.hold_release

    toggler = cocotb.start_soon(toggle())
    responder = cocotb.start_soon(harness.send_responses(responses[5:]))
    await harness.send_frames(frames[3:])
    await responder
    toggler.cancel()
    harness.hold_release = False
    await harness.drain(len(frames) + len(responses))
    harness.check(frames, responses)
    assert harness.overruns == 0
    assert harness.blocks_seen == set(range(TXB_BLOCKS)), f"blocks never used: {set(range(TXB_BLOCKS)) - harness.blocks_seen}"
    assert harness.release_errors == 0
    assert int(dut.free_blocks.value) == TXB_BLOCKS, f"{int(dut.free_blocks.value)} blocks free at the end"

    # every response block was counted back, so the reserve again takes exactly five
    harness.hold_release = True
    reserve = [Response(conn=n, kind=RESPONSE_CAPSULE, cqe=nvme_tcp.make_cqe(cid=0x200 + n)) for n in range(7)]
    sender = cocotb.start_soon(harness.send_responses(reserve))
    await harness.clocks(200)
    taken = sum(response.taken is not None for response in reserve)
    assert taken == 6, f"{taken} responses taken into the reserve after reuse"
    harness.hold_release = False
    await sender
    responses += reserve
    await harness.drain(len(frames) + len(responses))
    harness.check(frames, responses)

    # a second release of a free block is flagged and changes nothing
    harness.release_twice = len(harness.delivered)
    frame = Frame(conn=3, cid=7, offset=0, data=random_bytes(harness, 600), last=True)
    await harness.send_frame(frame)
    await harness.drain(len(harness.delivered) + 1)
    assert harness.release_errors == 1
    assert int(dut.free_blocks.value) == TXB_BLOCKS


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def response_after_data(dut):
    """A CapsuleResp offered as its command's last frame word is taken follows that frame's C2HData."""
    harness = Harness(dut, seed=16)
    await harness.start()
    harness.handover_stall = 0.3
    harness.payload_gap = 0.1
    frames = []
    responses = []
    for command in range(30):
        conn = command % 4
        header_digest, data_digest = DIGESTS[conn]
        count = harness.random.randrange(1, 4)
        for n in range(count):
            last = n == count - 1
            length = harness.random.randrange(1, 700) if last else 8 * harness.random.randrange(1, 80)
            frames.append(Frame(conn=conn, cid=command, offset=0, data=random_bytes(harness, length), last=last,
                                header_digest=header_digest, data_digest=data_digest))
        responses.append(Response(conn=conn, kind=RESPONSE_CAPSULE, header_digest=header_digest,
                                  cqe=nvme_tcp.make_cqe(cid=command), after=frames[-1],
                                  wait=PLANT != "order"))
    responder = cocotb.start_soon(harness.send_responses(responses))
    if PLANT == "order":
        await harness.clocks(20)
    await harness.send_frames(frames)
    await responder
    await harness.drain(len(frames) + len(responses))
    harness.check(frames, responses)
    harness.check_order(frames, responses)
    assert harness.overruns == 0


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def response_behind_waiting_context(dut):
    """A response that arrives while its frame's context still waits in the input slot follows that frame."""
    harness = Harness(dut, seed=18)
    await harness.start()
    harness.handover_stall = 0.8
    frames = []
    responses = []
    for command in range(40):
        conn = command % 4
        length = harness.random.randrange(1, 9)
        frames.append(Frame(conn=conn, cid=command, offset=0, data=random_bytes(harness, length), last=True,
                            header_digest=True, data_digest=True))
        responses.append(Response(conn=conn, kind=RESPONSE_CAPSULE, header_digest=True,
                                  cqe=nvme_tcp.make_cqe(cid=command), after=frames[-1]))
    responder = cocotb.start_soon(harness.send_responses(responses))
    await harness.send_frames(frames)
    await responder
    await harness.drain(len(frames) + len(responses))
    harness.check(frames, responses)
    harness.check_order(frames, responses)


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def length_mismatch_flagged(dut):
    """A payload that ends before the context's length is flagged."""
    harness = Harness(dut, seed=17)
    await harness.start()
    frame = Frame(conn=2, cid=9, offset=0, data=random_bytes(harness, 100), last=True,
                  length=100 if PLANT == "length" else 108)
    good = Frame(conn=2, cid=10, offset=100, data=random_bytes(harness, 64), last=True)
    await harness.send_frames([frame, good])
    await harness.drain(2)
    assert harness.length_errors == 1, f"{harness.length_errors} length errors"
    assert harness.delivered[1].data == good.expected()


@cocotb.test(timeout_time=5, timeout_unit="ms")
async def reset_mid_frame(dut):
    """A reset in the middle of a frame empties TXB, and nothing is taken until the cycle after it."""
    harness = Harness(dut, seed=18)
    await harness.start()
    first = Frame(conn=1, cid=1, offset=0, data=random_bytes(harness, 2048), last=False, data_digest=True)
    response = Response(conn=1, kind=RESPONSE_CAPSULE, cqe=nvme_tcp.make_cqe(cid=1))
    sender = cocotb.start_soon(harness.send_frame(first))
    await harness.clocks(60)
    assert first.started is not None and first.taken is None
    sender.cancel()
    if PLANT != "reset":
        # the requests stay offered through the reset, which must not take them
        dut.context_valid.value = 1
        dut.response_valid.value = 1
        await harness.reset()
    dut.context_valid.value = 0
    dut.response_valid.value = 0
    assert harness.ready_in_reset == 0, f"{harness.ready_in_reset} ready or valid cycles in reset"
    assert int(dut.free_blocks.value) == TXB_BLOCKS, f"{int(dut.free_blocks.value)} blocks free after reset"
    frames = [Frame(conn=2, cid=n, offset=0, data=random_bytes(harness, 300 + n), last=True,
                    header_digest=True, data_digest=True) for n in range(4)]
    await harness.send_responses([response])
    await harness.send_frames(frames)
    await harness.drain(len(frames) + 1)
    harness.check(frames, [response])

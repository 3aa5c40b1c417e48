# points of change of the reclaim, as the ECO revision's specification names them (section Implementation).
# each point gives a signal of the base revision whose loads may move, and the signal that replaces it there.
# the patch generator moves a load only where the new netlist then agrees on more patterns.
from eco_signals import AND, MUX, NOT, OR, XOR

KEY = 0
ARRIVAL = 48
STATE = 64
RECEIVED = 67
TOTAL = 79
PAGES = 91
STRIP = 107
SPARE = 113


def greater(high, low):
    # high > low for two vectors, least significant bit first
    result = None
    for a, b in zip(high, low):
        above = AND(a, NOT(b))
        if result is None:
            result = above
        else:
            result = OR(above, AND(NOT(XOR(a, b)), result))
    return result


def points(reference):
    result = []
    for subbank in (0, 1):
        pipeline = "g_subbank[%d].u_pipeline" % subbank
        loop = pipeline + ".u_loop."

        def port(name, position=None):
            return reference.net(loop + name, position)

        def flop(name):
            return reference.flop("%s.%s" % (pipeline, name))

        context = [port("context_old", bit) for bit in range(128)]
        grown = [port("context_grown", bit) for bit in range(128)]
        key_match = port("key_match")
        missed = NOT(key_match)
        scope = [pipeline + "."]

        is_request = AND(port("valid"), NOT(port("kind", 0)), NOT(port("kind", 1)))
        state_open = AND(context[STATE], NOT(context[STATE + 1]), NOT(context[STATE + 2]))

        # c4 first, since the accept reaches the forwarding of c3's entry
        s3_request = AND(flop("s3_valid"), NOT(flop("s3_kind[0]")), NOT(flop("s3_kind[1]")))
        reject = OR(flop("s3_miss_occupied"), flop("s3_static_fail"), flop("s3_first_past_total"),
                    flop("s3_second_past_total"), flop("s3_all_no_pages"), flop("s3_strip_fails"))
        accept = AND(s3_request, NOT(reject))
        reclaim = AND(s3_request, flop("s3_hit_open"), flop("s3_miss_occupied"))
        reclaim_accept = AND(reclaim, NOT(flop("s3_all_no_pages")))
        result.append({"label": "%s: accept with the reclaim" % pipeline, "old": accept,
                       "new": OR(accept, reclaim_accept), "scope": scope})
        internal_release = AND(flop("s3_valid"), OR(flop("s3_internal_abort"), flop("s3_egress_release")))
        abort_request = AND(s3_request, reject, flop("s3_hit_open"))
        keep = AND(NOT(accept), NOT(OR(abort_request, internal_release)))
        result.append({"label": "%s: keep without the reclaim" % pipeline, "old": keep,
                       "new": AND(keep, NOT(reclaim_accept)), "scope": scope})

        fwd_c3 = flop("s2_fwd_c3")
        result.append({"label": "%s: forwarding of the grown word" % pipeline, "old": AND(fwd_c3, accept),
                       "new": AND(fwd_c3, OR(accept, reclaim_accept)), "scope": scope})
        result.append({"label": "%s: forwarding of the old word" % pipeline, "old": AND(fwd_c3, keep),
                       "new": AND(fwd_c3, keep, NOT(reclaim_accept)), "scope": scope})

        completion = [reference.net(pipeline + ".completion", bit) for bit in range(128)]
        result.append({"label": "%s: status RECLAIMED" % pipeline, "old": completion[3],
                       "new": reclaim, "scope": ["g_completion[%d]." % subbank]})
        result.append({"label": "%s: status code of the miss cleared" % pipeline, "old": completion[0],
                       "new": AND(completion[0], NOT(reclaim)),
                       "scope": ["g_completion[%d]." % subbank]})
        result.append({"label": "%s: completion fields from the unchanged word" % pipeline, "old": s3_request,
                       "new": AND(s3_request, NOT(reclaim)), "scope": scope})
        request_missed = AND(s3_request, flop("s3_miss_occupied"))
        result.append({"label": "%s: counts of a reclaim kept" % pipeline, "old": request_missed,
                       "new": AND(request_missed, NOT(flop("s3_hit_open"))), "scope": scope})
        result.append({"label": "%s: merged of a reclaim" % pipeline, "old": completion[6],
                       "new": AND(completion[6], NOT(reclaim_accept)), "scope": ["g_completion[%d]." % subbank]})
        result.append({"label": "%s: occupant_older of a reclaim" % pipeline, "old": completion[5],
                       "new": AND(completion[5], NOT(reclaim_accept)), "scope": ["g_completion[%d]." % subbank]})

        # c3: page map masked by the key compare
        for bit in range(PAGES, PAGES + 16):
            result.append({"label": "%s: page map bit %d masked" % (loop, bit - PAGES), "old": context[bit],
                           "new": AND(key_match, context[bit]), "scope": scope})

        # byte count selected after the adder
        for bit in range(12):
            result.append({"label": "%s: byte count bit %d" % (loop, bit), "old": grown[RECEIVED + bit],
                           "new": MUX(key_match, grown[RECEIVED + bit], port("length_sum", bit)), "scope": scope})

        # occupant's strip masked
        for bit in range(6):
            result.append({"label": "%s: strip bit %d masked" % (loop, bit), "old": context[STRIP + bit],
                           "new": AND(key_match, context[STRIP + bit]), "scope": scope})

        # selects of total, highest end and arrival
        total_known = OR(*context[TOTAL:TOTAL + 12])
        result.append({"label": "%s: total select" % loop, "old": total_known,
                       "new": AND(total_known, key_match), "scope": scope})
        for bit in range(12):
            result.append({"label": "%s: total bit %d" % (loop, bit), "old": grown[TOTAL + bit],
                           "new": MUX(key_match, grown[TOTAL + bit], port("open_total", bit)), "scope": scope})
        highest = greater(context[SPARE:SPARE + 12], [port("request_end", bit) for bit in range(12)])
        result.append({"label": "%s: highest end select" % loop, "old": highest,
                       "new": AND(highest, key_match), "scope": scope})
        for bit in range(12):
            result.append({"label": "%s: highest end bit %d" % (loop, bit), "old": grown[SPARE + bit],
                           "new": MUX(key_match, grown[SPARE + bit], port("request_end", bit)), "scope": scope})
        state_free = port("state_free")
        result.append({"label": "%s: arrival select" % loop, "old": state_free,
                       "new": OR(state_free, missed), "scope": scope})

        # completion of an empty context, selected after the completion compare
        target = [port("open_target", bit) for bit in range(12)]
        target_zero = AND(NOT(OR(*target[0:4])), NOT(OR(*target[4:8])), NOT(OR(*target[8:12])))
        complete_empty = AND(port("open_target_valid"), target_zero)
        post_ready = port("post_ready")
        result.append({"label": "%s: posting select" % loop, "old": post_ready,
                       "new": MUX(key_match, post_ready, complete_empty), "scope": scope})

        # reclaim flag into the registered hit flag
        second_past_empty = AND(port("merged"), OR(port("second_open_over"), port("second_open_conflict")))
        strip_fails_empty = AND(complete_empty, port("open_total_short"), port("strip_from_request"),
                                port("request_strip_too_long"))
        older = port("occupant_older")
        reclaim_loop = AND(AND(is_request, state_open, older), missed, NOT(second_past_empty),
                           NOT(strip_fails_empty))
        hit_open = port("hit_open")
        result.append({"label": "%s: reclaim into the hit flag" % pipeline, "old": hit_open,
                       "new": OR(hit_open, AND(reclaim_loop, NOT(reference.net(pipeline + ".s2_static_fail")))),
                       "scope": scope})

        # sub-bank 0's claim: every window that its request touches
        windows = [port("all_windows", bit) for bit in range(4)]
        low_pair = XOR(windows[0], windows[1])
        high_pair = XOR(windows[2], windows[3])
        low_both = AND(windows[0], windows[1])
        high_both = AND(windows[2], windows[3])
        count = [XOR(low_pair, high_pair),
                 OR(AND(low_pair, high_pair), XOR(low_both, high_both)),
                 AND(low_both, high_both)]
        for bit in range(3):
            result.append({"label": "%s: claim count bit %d" % (loop, bit), "old": port("need_count", bit),
                           "new": count[bit], "scope": ["g_subbank[1].u_pipeline."]})
        result.append({"label": "%s: claim flag" % loop, "old": port("need_claims"), "new": is_request,
                       "scope": ["g_subbank[1].u_pipeline."]})
    return result

-- =============================================================================
-- bridge_replay.m : register bridge replay rule over a lossy link
-- =============================================================================

const
  SESSIONS     : 2;
  SEQUENCES    : 3;
  SLOTS        : 3;
  IN_ORDER     : true;
  BRIDGE_RESET : false;

type
  session_t  : 0..SESSIONS-1;
  sequence_t : 0..SEQUENCES;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..SLOTS;
  message_t  : record
                 session  : session_t;
                 sequence : sequence_t;
               end;
  channel_t  : record
                 used  : count_t;
                 entry : array [slot_t] of message_t;
               end;

var
  to_bridge       : channel_t;
  to_host         : channel_t;
  host_session    : session_t;
  host_sequence   : sequence_t;
  host_waiting    : boolean;
  stored          : boolean;
  stored_session  : session_t;
  stored_sequence : sequence_t;
  executed        : array [session_t] of array [sequence_t] of 0..2;

-- channels
procedure append(var c : channel_t; s : session_t; q : sequence_t);
begin
  if c.used < SLOTS then
    c.entry[c.used].session  := s;
    c.entry[c.used].sequence := q;
    c.used := c.used + 1;
  endif;
end;

procedure remove(var c : channel_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < c.used then
      c.entry[j] := c.entry[j + 1];
    endif;
  endfor;
  c.used := c.used - 1;
  undefine c.entry[c.used];
end;

-- start
startstate
begin
  undefine to_bridge.entry;
  undefine to_host.entry;
  to_bridge.used  := 0;
  to_host.used    := 0;
  host_session    := 0;
  host_sequence   := 0;
  host_waiting    := false;
  stored          := false;
  undefine stored_session;
  undefine stored_sequence;
  for s : session_t do
    for q : sequence_t do
      executed[s][q] := 0;
    endfor;
  endfor;
end;

-- host
rule "host sends the next command"
  host_sequence < SEQUENCES & to_bridge.used < SLOTS
==>
begin
  host_sequence := host_sequence + 1;
  host_waiting  := true;
  append(to_bridge, host_session, host_sequence);
end;

rule "host sends its command again"
  host_waiting & to_bridge.used < SLOTS
==>
begin
  append(to_bridge, host_session, host_sequence);
end;

rule "host starts a new session at sequence 1"
  host_session < SESSIONS - 1
==>
begin
  host_session  := host_session + 1;
  host_sequence := 0;
  host_waiting  := false;
end;

rule "host has finished"
  host_session = SESSIONS - 1 & host_sequence = SEQUENCES & !host_waiting &
  to_bridge.used = 0 & to_host.used = 0
==>
begin
end;

-- bridge
rule "bridge reset"
  BRIDGE_RESET & stored
==>
begin
  stored := false;
  undefine stored_session;
  undefine stored_sequence;
end;

ruleset i : slot_t do

  rule "link loses a command"
    i < to_bridge.used
  ==>
  begin
    remove(to_bridge, i);
  end;

  rule "link loses a reply"
    i < to_host.used
  ==>
  begin
    remove(to_host, i);
  end;

  rule "bridge takes a command"
    i < to_bridge.used & (i = 0 | !IN_ORDER)
  ==>
  var m : message_t;
  begin
    m := to_bridge.entry[i];
    remove(to_bridge, i);
    if stored & m.session = stored_session & m.sequence = stored_sequence then
      append(to_host, m.session, m.sequence);
    else
      if executed[m.session][m.sequence] < 2 then
        executed[m.session][m.sequence] := executed[m.session][m.sequence] + 1;
      endif;
      stored          := true;
      stored_session  := m.session;
      stored_sequence := m.sequence;
      append(to_host, m.session, m.sequence);
    endif;
  end;

  rule "host takes a reply"
    i < to_host.used & (i = 0 | !IN_ORDER)
  ==>
  var m : message_t;
  begin
    m := to_host.entry[i];
    remove(to_host, i);
    if host_waiting & m.session = host_session & m.sequence = host_sequence then
      assert executed[m.session][m.sequence] >= 1 "reply to a command never executed";
      host_waiting := false;
    endif;
  end;

endruleset;

invariant "every command is executed at most once"
  forall s : session_t do
    forall q : sequence_t do
      executed[s][q] <= 1
    endforall
  endforall;

invariant "the first command of a new session is never answered from another session"
  !(stored & host_waiting & stored_session != host_session &
    host_sequence = stored_sequence & executed[host_session][host_sequence] = 0 &
    to_host.used > 0 & to_host.entry[0].session = host_session &
    to_host.entry[0].sequence = host_sequence);

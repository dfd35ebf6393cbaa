-- SIZES
const
  SETS: 2;
  WAYS: 2;
  ENTRIES: 2;
  PAGES: 2;       -- no more than ENTRIES, so fills never evict here
  LINES: 2;       -- lines a page, the set is the line modulo SETS

-- TYPES
type
  Page: scalarset(PAGES);
  SetIndex: 0..SETS-1;
  LineIndex: 0..LINES-1;
  WayIndex: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;

  Line: record
    page: Page;
    line: LineIndex;
  end;

  -- tag SRAM word, valid bit and page-index flops of one way
  Way: record
    valid: boolean;
    tag: Line;
    entry: EntryIndex;
    condemned: boolean;   -- a store hit its page, or a store to its line missed
  end;

  Entry: record
    valid: boolean;
    page: Page;
    mask: array[LineIndex] of boolean;
    pending: boolean;
    start: SetIndex;      -- first set of its walk
    pendingCycles: 0..SETS-1;
  end;

  RequestKind: enum { IDLE, LOOKUP, FILL };

  Request: record
    kind: RequestKind;
    line: Line;
  end;

  Store: record
    valid: boolean;
    line: Line;
  end;

  DataWrite: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    line: Line;
  end;

-- STATE
var
  way: array[SetIndex] of array[WayIndex] of Way;
  data: array[SetIndex] of array[WayIndex] of Line;   -- line whose operations the data SRAMs hold
  entry: array[EntryIndex] of Entry;
  walk: SetIndex;

  request: Request;       -- request register
  store: Store;           -- bank store register
  compare: boolean;       -- a lookup has read the tags and compares in this cycle
  dataWrite: DataWrite;   -- fill operations written at the next edge

-- ADDRESS
function SetOf(line: LineIndex): SetIndex;
begin
  return line % SETS;
end;

-- FILTER FUNCTIONS
procedure MakePending(var target: Entry; start: SetIndex);
begin
  if !target.pending then
    target.pending := true;
    target.start := start;
    target.pendingCycles := 0;
  end;
end;

-- The victim is the lowest invalid way. When the set is full any way may be
-- taken, which covers every pseudo-LRU state.
function VictimAllowed(s: SetIndex; w: WayIndex): boolean;
begin
  for other: WayIndex do
    if !way[s][other].valid then
      return other = w;
    end;
  end;
  return true;
end;

-- A victim matters only while a fill waits in the request register.
function VictimUsed(w: WayIndex): boolean;
begin
  if request.kind = FILL then
    return VictimAllowed(SetOf(request.line.line), w);
  end;
  return w = 0;
end;

-- ONE CLOCK EDGE
-- Every read below sees the registers and tables as they stand in the cycle,
-- and every write goes to a next-state copy that takes effect at the edge.
procedure Edge(input: Request; storeInput: Store; victim: WayIndex);
var
  nextWay: array[SetIndex] of array[WayIndex] of Way;
  nextData: array[SetIndex] of array[WayIndex] of Line;
  nextEntry: array[EntryIndex] of Entry;
  nextWalk: SetIndex;
  nextCompare: boolean;
  nextDataWrite: DataWrite;
  sweeping: boolean;
  freed: array[EntryIndex] of boolean;
  storeHit: boolean;
  found: boolean;
  target: EntryIndex;
  write: boolean;
  set: SetIndex;
  hit: boolean;
  hitWay: WayIndex;
begin
  nextWay := way;
  nextData := data;
  nextEntry := entry;
  nextCompare := false;
  undefine nextDataWrite;
  nextDataWrite.valid := false;

  -- SWEEP WALK
  sweeping := false;
  for e: EntryIndex do
    freed[e] := false;
    if entry[e].valid then
      if entry[e].pending then
        sweeping := true;
      end;
    end;
  end;
  nextWalk := walk;
  if sweeping then
    for w: WayIndex do
      if way[walk][w].valid then
        if entry[way[walk][w].entry].pending then
          undefine nextWay[walk][w];
          nextWay[walk][w].valid := false;
        end;
      end;
    end;
    for e: EntryIndex do
      if entry[e].valid then
        if entry[e].pending then
          if (entry[e].start + SETS - 1) % SETS = walk then
            freed[e] := true;
          end;
        end;
      end;
    end;
    for e: EntryIndex do
      if freed[e] then
        undefine nextEntry[e];
        nextEntry[e].valid := false;
      end;
    end;
    nextWalk := (walk + 1) % SETS;
  end;

  -- STORE COMPARE
  storeHit := false;
  if store.valid then
    for e: EntryIndex do
      if entry[e].valid then
        if entry[e].page = store.line.page & entry[e].mask[store.line.line] then
          storeHit := true;
          if !freed[e] then
            MakePending(nextEntry[e], nextWalk);
          end;
        end;
      end;
    end;
  end;

  -- FILL WRITE
  if request.kind = FILL then
    write := true;
    found := false;

    -- store register against the fill in the request register
    if store.valid then
      if store.line = request.line then
        write := false;
      end;
    end;

    -- filter match
    for e: EntryIndex do
      if entry[e].valid then
        if entry[e].page = request.line.page then
          found := true;
          target := e;
          if entry[e].pending then
            write := false;
          end;
        end;
      end;
    end;

    -- allocation
    if !found & write then
      for e: EntryIndex do
        if !found & !entry[e].valid then
          found := true;
          target := e;
        end;
      end;
      if found then
        nextEntry[target].valid := true;
        nextEntry[target].page := request.line.page;
        for m: LineIndex do
          nextEntry[target].mask[m] := false;
        end;
        nextEntry[target].pending := false;
        undefine nextEntry[target].start;
        undefine nextEntry[target].pendingCycles;
      else
        error "no free filter entry, which this size never needs";
      end;
    end;

    -- tag, valid bit, page index and mask bit
    if write then
      set := SetOf(request.line.line);
      nextEntry[target].mask[request.line.line] := true;
      nextWay[set][victim].valid := true;
      nextWay[set][victim].tag := request.line;
      nextWay[set][victim].entry := target;
      nextWay[set][victim].condemned := false;
      nextDataWrite.valid := true;
      nextDataWrite.set := set;
      nextDataWrite.way := victim;
      nextDataWrite.line := request.line;
    end;
  end;

  -- LOOKUP COMPARE AND DATA READ
  -- Lookups change no table, so the compare is made for every line that the
  -- lookup could carry. The tags it compares were read at the previous edge,
  -- when no fill could write them, since the request register held the lookup.
  if compare then
    for page: Page do
      for l: LineIndex do
        set := SetOf(l);
        hit := false;
        for w: WayIndex do
          if !hit & way[set][w].valid then
            if way[set][w].tag.page = page & way[set][w].tag.line = l &
               !entry[way[set][w].entry].pending then
              hit := true;
              hitWay := w;
            end;
          end;
        end;
        if hit then
          if way[set][hitWay].condemned then
            error "lookup hit a line after a store hit its page";
          end;
          if dataWrite.valid then
            error "data SRAMs read and written at one edge";
          end;
          if data[set][hitWay].page != page | data[set][hitWay].line != l then
            error "hit returned the operations of another line";
          end;
        end;
      end;
    end;
  end;

  -- DATA WRITE
  if dataWrite.valid then
    nextData[dataWrite.set][dataWrite.way] := dataWrite.line;
  end;

  -- TAG READ
  if request.kind = LOOKUP then
    nextCompare := true;
  end;

  -- CONDEMNED LINES
  -- After the compare no lookup may hit a line of the page that the store hit.
  if store.valid then
    for s: SetIndex do
      for w: WayIndex do
        if nextWay[s][w].valid then
          if nextWay[s][w].tag = store.line & !storeHit then
            error "store missed a line that the bank holds";
          end;
          if nextWay[s][w].tag.page = store.line.page & storeHit then
            nextWay[s][w].condemned := true;
          end;
        end;
      end;
    end;
  end;

  -- FREED ENTRIES
  for e: EntryIndex do
    if freed[e] then
      for s: SetIndex do
        for w: WayIndex do
          if nextWay[s][w].valid then
            if nextWay[s][w].entry = e then
              error "entry freed while a way still names it";
            end;
          end;
        end;
      end;
    end;
  end;

  -- SWEEP PROGRESS
  for e: EntryIndex do
    if nextEntry[e].valid then
      if nextEntry[e].pending & entry[e].valid then
        if entry[e].pending then
          if nextEntry[e].pendingCycles = SETS - 1 then
            error "page pending for longer than one walk";
          end;
          nextEntry[e].pendingCycles := nextEntry[e].pendingCycles + 1;
        end;
      end;
    end;
  end;

  -- Operations of invalid ways, and of a way about to be rewritten, are never
  -- read, so they are dropped to keep the state space small.
  for s: SetIndex do
    for w: WayIndex do
      if !nextWay[s][w].valid then
        undefine nextData[s][w];
      end;
    end;
  end;
  if nextDataWrite.valid then
    undefine nextData[nextDataWrite.set][nextDataWrite.way];
  end;

  -- COMMIT
  way := nextWay;
  data := nextData;
  entry := nextEntry;
  walk := nextWalk;
  request := input;
  store := storeInput;
  compare := nextCompare;
  dataWrite := nextDataWrite;
end;

-- RESET
startstate
begin
  for s: SetIndex do
    for w: WayIndex do
      undefine way[s][w];
      way[s][w].valid := false;
    end;
  end;
  undefine data;
  for e: EntryIndex do
    undefine entry[e];
    entry[e].valid := false;
  end;
  walk := 0;
  undefine request;
  request.kind := IDLE;
  undefine store;
  store.valid := false;
  compare := false;
  undefine dataWrite;
  dataWrite.valid := false;
end;

-- INPUTS OF ONE CYCLE
procedure Inputs(kind: RequestKind; page: Page; l: LineIndex;
                 storeValid: boolean; storePage: Page; storeLine: LineIndex;
                 victim: WayIndex);
var
  input: Request;
  storeInput: Store;
begin
  undefine input;
  input.kind := kind;
  if kind = FILL then
    input.line.page := page;
    input.line.line := l;
  end;
  undefine storeInput;
  storeInput.valid := storeValid;
  if storeValid then
    storeInput.line.page := storePage;
    storeInput.line.line := storeLine;
  end;
  Edge(input, storeInput, victim);
end;

-- A lookup's line is chosen at its compare, so only fills carry one here.
ruleset victim: WayIndex; kind: RequestKind; page: Page; l: LineIndex;
        storeValid: boolean; storePage: Page; storeLine: LineIndex do
  rule "cycle"
    VictimUsed(victim) &
    (kind = FILL | (page = storePage & l = 0)) &
    (storeValid | (storePage = page & storeLine = 0))
  ==>
  begin
    Inputs(kind, page, l, storeValid, storePage, storeLine, victim);
  end;
end;

-- OWNERSHIP
invariant "a line sits in its own set"
  forall s: SetIndex do forall w: WayIndex do
    way[s][w].valid -> SetOf(way[s][w].tag.line) = s
  endforall endforall;

invariant "a valid way names a live entry of its page"
  forall s: SetIndex do forall w: WayIndex do
    way[s][w].valid ->
      (entry[way[s][w].entry].valid &
       entry[way[s][w].entry].page = way[s][w].tag.page &
       entry[way[s][w].entry].mask[way[s][w].tag.line])
  endforall endforall;

invariant "a page owns at most one entry"
  forall e: EntryIndex do forall other: EntryIndex do
    (e != other & entry[e].valid & entry[other].valid) ->
      entry[e].page != entry[other].page
  endforall endforall;

package mmu_bench_pkg;

  import mmu_model_pkg::*;
  import mmu_tables_pkg::*;

  class lookup;
    request_t  request;
    int        port;
    bit        has_tag;
    longint    not_before;
    longint    taken;
    longint    answered;
    int        low;
    int        exact_latency;
    int        latency;
    bit        seen;
    bit        before_sync;
    bit        any_translation;
    response_t response;
    int        path_generation;
    bit        addresses [word_address_t];

    function new(request_t request, int port);
      this.request = request;
      this.port = port;
      has_tag = 0;
      not_before = 0;
      taken = -1;
      answered = -1;
      low = 0;
      exact_latency = 0;
      latency = -1;
      seen = 0;
      before_sync = 0;
      any_translation = 0;
      response = '0;
      path_generation = -1;
    endfunction

    function bit done();
      return answered >= 0;
    endfunction
  endclass

  class read_record;
    int            id;
    word_address_t address;
    bit [63:0]     data;
    bit [1:0]      resp;
    longint        issued;
    longint        due;
    bit            held;
  endclass

  class target;
    address_space space;
    bit [47:0]    va;

    function new(address_space space, bit [47:0] va);
      this.space = space;
      this.va = va;
    endfunction
  endclass

  typedef struct {
    longint        at;
    int            id;
    word_address_t address;
  } read_log_t;

  typedef struct {
    bit [95:0] data;
    bit        commit;
  } packet_t;

  typedef struct {
    longint taken;
    int     generation;
  } sync_record_t;

endpackage

/* ============================================================================
 * efifo_model.h
 * C interface of the elasticity reference model
 * ========================================================================= */

#ifndef EFIFO_MODEL_H
#define EFIFO_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* ---------------------------------------------------------------------------
 * Sizes and word fields
 * ------------------------------------------------------------------------ */
#define EFIFO_PORTS 4
#define EFIFO_LANES 4

#define EFIFO_WORD_DATA(w)    ((uint32_t)((w) & 0xFFFFFFFFull))
#define EFIFO_WORD_CONTROL(w) ((unsigned)(((w) >> 32) & 0xFu))
#define EFIFO_WORD_CLASS(w)   ((unsigned)(((w) >> 36) & 0x7u))
#define EFIFO_WORD_FLAG(w)    ((unsigned)(((w) >> 39) & 0x1u))

enum efifo_class {
  EFIFO_DATA = 0, EFIFO_SOF = 1, EFIFO_EOF = 2, EFIFO_FILL = 3,
  EFIFO_SIGNAL = 4, EFIFO_SEQ = 5, EFIFO_MARK = 6, EFIFO_ERROR = 7,
  EFIFO_MIXED = 8
};

/* Ports 0 and 1 are H0 and H1 (host receive side 0), 2 and 3 are L0 and L1
 * (line receive side 1). */
#define EFIFO_SIDE_OF_PORT(p) ((p) >> 1)

/* ---------------------------------------------------------------------------
 * Configuration, counters
 * ------------------------------------------------------------------------ */
typedef struct {
  int mode;          /* 0 8b/10b, 1 257b */
  int watermark;     /* 0 selects the mode default */
  int hysteresis;
  int min_gap;
  int recognition;
  int limit;
} efifo_config;

typedef struct {
  uint64_t columns_in;
  uint64_t columns_out;
  uint64_t deletions;
  uint64_t insertions;
  uint64_t underflows;
  uint64_t overflows;
  uint64_t lost_drains;
  uint64_t aborts;
  uint64_t flushes;
  uint64_t violations;
} efifo_counters;

typedef struct efifo_model efifo_model;

/* ---------------------------------------------------------------------------
 * Life cycle
 * ------------------------------------------------------------------------ */
efifo_model *efifo_model_create(void);
void efifo_model_destroy(efifo_model *model);
void efifo_model_configure(efifo_model *model, int port, const efifo_config *config);

/* ---------------------------------------------------------------------------
 * Stimulus
 *
 * efifo_model_write: one column written into the elastic bank of a port at a
 * receive word clock edge at time_ps. words[lane] holds the 40-bit word.
 *
 * efifo_model_tx_tick: one rising edge of the transmit word clock at time_ps.
 * reset is the transmit domain reset as seen by the flops at that edge, and
 * lost holds the clock monitor's lost flag of side 0 in bit 0 and side 1 in
 * bit 1, and the synchronized not-aligned flag of port p in bit 4 + p, all as
 * held before the edge.
 *
 * Calls are made in time order, except that a write and a tick at the same
 * time may come in either order: the model orders them by time_ps.
 * ------------------------------------------------------------------------ */
void efifo_model_write(efifo_model *model, int port, uint64_t time_ps,
                       const uint64_t words[EFIFO_LANES]);
void efifo_model_tx_tick(efifo_model *model, uint64_t time_ps, int reset, int lost);

/* ---------------------------------------------------------------------------
 * Predictions
 *
 * efifo_model_pop_column: the next column sent by the engine of a port, in
 * order. Returns 1 and fills words and op (0 sent, 1 inserted copy, 2 sent
 * after a deletion, 3 generated, 4 abort), or 0 when none is pending.
 *
 * efifo_model_pop_code: the next 10-bit code group sent on a lane, first bit
 * in bit 9, as the transmit lane encodes it with its running disparity.
 * Returns 1 or 0 as above.
 * ------------------------------------------------------------------------ */
int efifo_model_pop_column(efifo_model *model, int port, uint64_t words[EFIFO_LANES], int *op);
int efifo_model_pop_code(efifo_model *model, int port, int lane, uint32_t *code);

/* ---------------------------------------------------------------------------
 * Results
 *
 * The model checks the invariants on every column that it handles. A broken
 * invariant increments the violations counter, and efifo_model_last_error
 * returns its description, or an empty string.
 * ------------------------------------------------------------------------ */
void efifo_model_counters(const efifo_model *model, int port, efifo_counters *counters);
const char *efifo_model_last_error(const efifo_model *model);

/* ---------------------------------------------------------------------------
 * Line coding helpers, shared by the model and its DPI users
 * ------------------------------------------------------------------------ */
unsigned efifo_classify(uint32_t data, unsigned control);
uint32_t efifo_encode_8b10b(unsigned byte, int k, int *disparity);

/* disparity holds -1 for RD- and +1 for RD+, and any value at or below 0
 * reads as RD-. The decoder returns 0 for a code group that is invalid or
 * breaks the running disparity, and then gives K30.7 (0xFE, k set). */
int efifo_decode_8b10b(uint32_t code, int *disparity, unsigned *byte, int *k);

/* Classifier of one lane, with the previous word other than MARK kept in
 * history (zero it before the first word). Returns the 40-bit word. */
typedef struct {
  uint32_t data;
  int sequence;
} efifo_lane_history;

uint64_t efifo_lane_word(efifo_lane_history *history, uint32_t data, unsigned control,
                         int coding_error);
unsigned efifo_column_class(const uint64_t words[EFIFO_LANES]);

/* ---------------------------------------------------------------------------
 * Port deskew
 *
 * efifo_deskew_write: one word written into the deskew bank of a lane at a
 * receive word clock cycle. Cycles never decrease. efifo_deskew_pop_column
 * returns the aligned columns in order, each with the cycle at which it can
 * be read. window_cycles 0 selects 116 cycles, the 8b/10b window.
 * ------------------------------------------------------------------------ */
typedef struct efifo_deskew efifo_deskew;

efifo_deskew *efifo_deskew_create(unsigned window_cycles);
void efifo_deskew_destroy(efifo_deskew *deskew);
void efifo_deskew_write(efifo_deskew *deskew, int lane, uint64_t cycle, uint64_t word);
int efifo_deskew_pop_column(efifo_deskew *deskew, uint64_t words[EFIFO_LANES], uint64_t *cycle);
uint64_t efifo_deskew_misaligned(const efifo_deskew *deskew);
int efifo_deskew_aligned(const efifo_deskew *deskew);

/* ---------------------------------------------------------------------------
 * Output queues and interface misuse
 *
 * efifo_model_keep_output: 0 stops and empties the column or code queues,
 * for long runs that read only the counters. efifo_model_misuse counts calls
 * on ports that do not exist and calls out of time order.
 * ------------------------------------------------------------------------ */
void efifo_model_keep_output(efifo_model *model, int columns, int codes);
uint64_t efifo_model_misuse(const efifo_model *model);

/* ---------------------------------------------------------------------------
 * DPI entry points, with one global model for a testbench
 * ------------------------------------------------------------------------ */
void efifo_dpi_create(void);
void efifo_dpi_configure(int port, int mode, int watermark, int hysteresis,
                         int min_gap, int recognition, int limit);
void efifo_dpi_write(int port, uint64_t time_ps, uint64_t word0, uint64_t word1,
                     uint64_t word2, uint64_t word3);
void efifo_dpi_tx_tick(uint64_t time_ps, int reset, int lost);
int efifo_dpi_pop_code(int port, int lane, int *code);
int efifo_dpi_pop_column(int port, uint64_t *word0, uint64_t *word1,
                         uint64_t *word2, uint64_t *word3, int *op);
uint64_t efifo_dpi_counter(int port, int index);
int efifo_dpi_violations(void);
void efifo_dpi_keep_output(int columns, int codes);
const char *efifo_dpi_last_error(void);

#ifdef __cplusplus
}
#endif

#endif
